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
The helper simulates both netlists instead, with 4,096 patterns on the same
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

On its final run the second change closed: setup +0.102 ns at ss, hold
+0.103 ns at ff, no router or antenna violations, utilization 50.67 %. The
netlist was proved equivalent to its RTL. Before the repair of the new cells
on estimates was added, the first change had ended at -0.63 ns, on a ripple
adder left at synthesis sizes.

Restorer runs
-------------

The patch adds 1,212 registers (210 delay-line registers, 24 average bits
and a few more per channel, and 60 in the register bank). It rewires 262
pins of kept registers, copies 4,798 logic cells, reuses 406 nets of the
layout and sweeps 2,945 cells of the old cones. The figures below are from
the script's summary.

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
legalization. The final run (run 3) reports::

    new cells legalised: 6114, displacement mean 8.18 um, median 3.27 um, largest 159.64 um
    density north-west pocket  61.0 % from 49.8 %, new cells 17.0 %  over the limit
    density street 1           61.7 % from 55.8 %, new cells 7.8 %  over the limit
    density west strip         71.1 % from 48.8 %, new cells 23.4 %  over the limit
    utilization 53.59 % from 49.26 %, cell area 888918 um2
    global route overflow 2818 on 1948 gcell edges
    scan: chains of 1631, 1631, 1631, 1631, 1631, 1631, 1630, 1631 flops (13047 of 13047), 0 domain changes without a lockup latch
    base cells: 0 moved, 0 resized, 2945 removed
    detailed route left 8 violations; one more call
    first route: router violations 3, antenna violations 314
    not timed: extraction refused the route (RCX-0577)

The three violations left are shorts on met2 and met3 in one spot at
(224 to 227, 977 to 979) um. There the west strip meets street 1 at the
corner of the first window RAM, and the router reports more nets than
tracks. Extraction refuses a layout with shorts, so the ECO's timing was
measured outside the flow, with extraction told to keep its result
despite the five nets that touch.

=======================================  ==============  ==============  ==============
Figure                                   Base (final)    Run 1           Run 3
=======================================  ==============  ==============  ==============
Placement target of the new cells        0.60            0.60            0.40
Utilization                              49.26 %         53.97 %         53.59 %
Densest part of the floorplan            57.2 % (SW)     66.5 % (NW)     71.1 % (west)
Largest move in legalization             none            274.5 um        159.6 um
Global route overflow (tracks / edges)   1,424 / 1,010   4,182 / 2,562   2,818 / 1,948
Router violations after 40 iterations    0               392             8, then 3
Nets over the antenna limits             0               345             314
Worst setup slack, ss                    +0.323 ns       not timed       -0.908 ns
Total negative slack, ss                 0               not timed       -15.4 ns
Worst hold slack, ff                     +0.094 ns       not timed       +0.020 ns
Pins over the slew limit                 0               not timed       57
Clock arrival at registers, ss           3.96-4.26 ns    not timed       3.98-5.00 ns
=======================================  ==============  ==============  ==============

The base's overflow is that of a whole global route. The ECO's figures count
what the incremental route leaves above the least that the routes already
held, so the two are not strictly alike. The worst setup paths run inside
the restorer's ``average`` accumulator (-0.91 ns in channel 2) and from the
captured address to the register bank's read data (-0.71 ns). The leaf
buffers of the new flops arrive up to 0.74 ns later than the base's latest
registers.

What is not closed or not checked
---------------------------------

The routed netlist of run 3 is not proved equivalent. The equivalence check
ended inconclusive at its 900 s budget. It named five registers whose next
state differs: ``u_regs.response_outcome[1]`` and
``u_regs.channel_write[0..3]``. They decode the new register offsets, a
difference that the random patterns did not reach. They were given to the
helper as changed (``build/hawaiite_fex_restorer_eco/changed.txt``) in a run
through global routing only (``fix/``, overflow 2,779 on 1,978 edges). The
check of that netlist is in ``fix/equiv/run.log``. A layout with these five
cones was not routed. The comparison by simulation therefore needs the
equivalence check behind it. It found the two misses here only through that
check.

Neither antenna repair nor the repair rounds after routing ran on the
restorer, because the route never came out clean. Sign-off's checks, the
scan shift and clock skew checks, and the hold at the slow corner were not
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
base placement was held below. The route comes within three shorts at one
macro corner, but it leaves 314 antenna nets and -0.9 ns of setup slack.
Both would need further routing rounds in the same crowded corner. The
register-bank cones found late would add to them. A placement of the whole
revision from the base floorplan can move the front ends apart to make room
for the restorer, which an ECO cannot do.
