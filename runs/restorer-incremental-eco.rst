Restorer revision as an incremental ECO on the routed base
==========================================================

The final revision adds the baseline restorer to each channel and three ring
registers to the register bank. Here we tried to bring it into the signed-off
base layout (``build/hawaiite_fex/final/final.odb``) as an ECO, keeping the
die, core, pins, macros, power grid and every unchanged cell where they are.
The restorer netlist was the one synthesized at
``build/hawaiite_fex_restorer/synth/synth.v`` (61,979 cells, 13,047
registers, sha256 ``dabcb425a30c``).

How the ECO works
-----------------

``flow/eco_restorer.tcl`` reads the routed base and calls
``scripts/eco_cones.py``, which compares the new netlist with the routed
netlist (``final.v``) cone by cone. Every register, clock gate, macro input
and output port is an endpoint. Register names match between the two, but
the logic does not. Synthesis maps untouched modules differently once any
RTL changes, so a structural comparison is useless. On a self-made change it
marked 10,110 endpoint pins as changed and would have copied 39,216 cells.
The script simulates both netlists instead, with 4,096 patterns on the same
sources (ports and register outputs by name). Half of the patterns are
uniform, a quarter mostly ones and a quarter mostly zeros, so that long
carries and wide compares are exercised. An endpoint counts as changed when
its values or its set of sources differ. Nearly constant values also count
as changed unless both sides hold the same constant. Logic that the layout
already has, with the same values and sources, is reused. The rest is copied.

The layout script then does the following:

- It copies the cells in, moves the changed pins to the new nets and sweeps
  the old cones that nothing reads.
- It makes each new flop a scan flop and places the new cells with
  incremental global placement while the base cells are locked.
- It gives each group of up to 12 new flops a clock leaf buffer. The buffer
  is fed from the same net as the nearest existing leaf buffer.
- It moves every other pin that joined a buffered net (resets, scan enable,
  inputs) to the nearest leaf of that net's buffer tree.
- It stitches each new flop in after the nearest flop of its own clock
  domain, and fills the eight chains to an equal length, so no lockup latch
  is needed.
- It repairs the new cells on placement estimates while the base cells are
  marked do-not-touch.
- It legalizes, removes the wires of every net whose pins changed or moved,
  and routes incrementally.
- When the route is clean, it repairs antennas and then runs repair rounds
  on the extracted routes, as the base's ECO stage does.

Self-made changes
-----------------

Before the restorer netlist existed, we synthesized two changes of our own
into ``build/hawaiite_fex_restorer_eco/test*``. The first adds a
four-sample delay line and an average between the baseline and the
pole-zero filter of each channel (368 registers). The second also removes
the marker edge register of the timebase and changes the reset value of
``rev_start``. Its first run failed the equivalence check. The bits of
``rev_count`` from 11 up still read the removed ``rev_start``, because their
values differ from the base only on long carries. The connectivity check of
the script caught the same fault ("1 nets read without a driver"). The
comparison of sources and the biased patterns were added for this case.

With the final script the second change closes: setup +0.026 ns at ss, hold
+0.080 ns at ff, no router or antenna violations, utilization 50.75 %. One
repair round after routing was needed, and it resized 20 base cells. The
routed netlist was proved equivalent to its RTL
(``build/hawaiite_fex_restorer_eco/test2_final``). Before the new cells were
repaired on estimates, the first change had ended at -0.63 ns, on a ripple
adder left at synthesis sizes.

Restorer runs
-------------

The patch adds 1,212 registers (210 delay-line registers, 24 average bits
and a few more per channel, and 60 in the register bank). In its final form
it rewires 276 pins of kept registers, copies 4,845 logic cells, reuses 382
nets of the layout and sweeps 2,953 cells of the old cones. The figures below
are from the script's summary.

The first run (run 1 in the table) placed at the base's target density of
0.60. It left 392 router violations after the 40 iterations that the base
allows (24 minutes), together with 345 nets over the antenna limits. We
stopped it during the first antenna round. Comparing global routes alone
then showed 5,834 tracks of overflow at 0.60, 3,243 at 0.50 and 2,818 at
0.40, so the script now spreads the new cones at 0.40. Asking the placer to
mind the routes changed nothing. Run 1 had also shifted 912 base cells by
up to 12 um, and its scan chains were out of balance (1,527 to 1,659 flops).
The repair on estimates shifts base cells even when they are marked
do-not-touch, so the script now puts them back on their own sites before
legalization.

Run 3 placed at 0.40 and came within three shorts at one spot, (224 to
227, 977 to 979) um. There the west strip meets street 1 at the corner of
the first window RAM, and the router reports more nets than tracks.
Extraction refuses a layout with shorts, so run 3 was timed outside the
flow, with extraction told to keep its result. Run 4 is the final script
with the register-bank fix described below, and it reports::

    new cells legalised: 6162, displacement mean 8.38 um, median 3.24 um, largest 179.55 um
    density north-west pocket  61.1 % from 49.8 %, new cells 17.1 %  over the limit
    density street 1           61.9 % from 55.8 %, new cells 8.0 %  over the limit
    density west strip         71.5 % from 48.8 %, new cells 23.8 %  over the limit
    utilization 53.65 % from 49.26 %, cell area 889920 um2
    global route overflow 2879 on 1988 gcell edges
    scan: chains of 1631, 1631, 1631, 1631, 1631, 1631, 1630, 1631 flops (13047 of 13047), 0 domain changes without a lockup latch
    base cells: 0 moved, 0 resized, 2953 removed
    first route: router violations 0, antenna violations 0
    after route 0: worst setup slack ss -0.947 ns, total -16.858 ns
    after route 0: worst hold slack ff 0.031 ns, total 0.000 ns
    after route 0: pins over their limits: slew 88, capacitance 0, fanout 0

The route closed here because small changes in the patch and in the pin
hook-up move the new cells a little. Run 3 and run 4 differ by 47 copied
cells, yet their global routes differ by 61 tracks of overflow and their
detailed routes by three shorts. The repair round that followed could not
mend every setup path and inserted 309 hold buffers. Its route hovered at about 100 violations,
and we stopped it there to keep to the time box.

=======================================  ==============  ==============  ==============  ==============
Figure                                   Base (final)    Run 1           Run 3           Run 4
=======================================  ==============  ==============  ==============  ==============
Placement target of the new cells        0.60            0.60            0.40            0.40
Utilization                              49.26 %         53.97 %         53.59 %         53.65 %
Densest part of the floorplan            57.2 % (SW)     66.5 % (NW)     71.1 % (west)   71.5 % (west)
Largest move in legalization             none            274.5 um        159.6 um        179.6 um
Global route overflow (tracks / edges)   1,424 / 1,010   4,182 / 2,562   2,818 / 1,948   2,879 / 1,988
Router violations after routing          0               392             3               0
Nets over the antenna limits             0               345             314             0
Worst setup slack, ss                    +0.323 ns       not timed       -0.908 ns       -0.947 ns
Total negative slack, ss                 0               not timed       -15.4 ns        -16.9 ns
Worst hold slack, ff                     +0.094 ns       not timed       +0.020 ns       +0.031 ns
Pins over the slew limit                 0               not timed       57              88
Clock arrival at registers, ss           3.96-4.26 ns    not timed       3.98-5.00 ns    not recorded
=======================================  ==============  ==============  ==============  ==============

The base's overflow is that of a whole global route. The ECO's figures count
what the incremental route leaves above the least that the routes already
held, so the two are not strictly alike. In run 3 the worst setup paths run
inside the restorer's ``average`` accumulator (-0.91 ns in channel 2) and
from the captured address to the register bank's read data (-0.71 ns). The
leaf buffers of the new flops arrive up to 0.74 ns later than the base's
latest registers.

What is not closed or not checked
---------------------------------

The routed netlist of run 3 is not proved equivalent. The equivalence check
ended inconclusive at its 900 s budget. It named five registers whose next
state differs: ``u_regs.response_outcome[1]`` and
``u_regs.channel_write[0..3]``. They decode the new register offsets, a
difference that the random patterns did not reach. They were given to
the comparison script as changed
(``build/hawaiite_fex_restorer_eco/changed.txt``) and checked in runs
through global routing only (``fix/``). This took three rounds:

- With only the five endpoints changed, four of the registers were proved
  and ``response_outcome[1]`` still differed. Its copied cone reused a
  layout net, the base's own offset decode, whose values had matched. The
  cones of registers named this way are now copied whole.
- The next netlist was rejected for a loop of gates. A buffer copied from
  the new netlist reads ``test_mode``, and the pin hook-up had counted the
  buffer's own output as a leaf of that tree. Only the base's buffers are
  walked now.
- The third netlist was proved equivalent to the restorer RTL.

The comparison by simulation thus needs the equivalence check behind it. It missed two kinds of change that
random patterns rarely reach, and both were found only through that check.

Run 4's layout repeats the proved patch and placement (the same global
route to the track), and routing added only antenna diodes and buffers to
it. Its routed netlist was not checked again. The
files in ``build/hawaiite_fex_restorer_eco`` (``eco.odb``, ``eco.def``,
``summary.txt``) are those of run 4's clean route, saved before the repair
round. No repair round finished, and setup is not met. ``make
restorer-incremental-eco`` holds run 4's settings (the registers of
``eco/restorer_changed.txt`` forced as changed), but it was not itself rerun
through make. Sign-off's checks,
the scan shift and clock skew checks, and hold at the slow corner were not
run on the ECO.

Can this path close at about 48 %?
----------------------------------

We think not without giving up the density rule that the base was built to.
Measured as the placement stage measures it, the restorer brings the
revision to about 47.5 % from the base's 43.1 %, which is the 48 % case. The
added cells cannot spread over the die, though. They belong beside the
channels' front ends, in the north-west pocket and the west strip, and
those are already half full of locked cells. With the new cells spread as
far as the incremental placer will take them, the west strip reaches 71 %
and the north-west pocket 61 %, against the 55 % that every part of the
base placement was held below. Run 4 shows that the router can still get
through, but only just. One macro corner decides between a clean route and
three shorts, and the first repair round reopened about 100 violations. The
routed setup slack is -0.9 ns, and in run 3 the worst paths lay in the new
accumulator and the register bank's readback. Mending them needs buffers
and larger cells in exactly the crowded parts, and the leaf buffers
of the new flops add up to 0.74 ns of clock skew that the base's tree did
not have. A placement of the whole revision from the base floorplan can
move the front ends apart to make room for the restorer, which an ECO
cannot do. The final revision therefore takes that path (run
restorer-layout), and it signed off in run rwhole1.
