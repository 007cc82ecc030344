Layout of the speed grade
=========================

Revision 5 is revision 4's RTL with 5 in ``ID``, synthesized at 10.0 ns and
laid out anew in the base floorplan (record Revision 4 at 10.0 ns). The
measurement left no loop, span or gate enable to restructure, and every run
below changed only the layout's settings (``flow/settings_fast.tcl``). Each
figure is the layout flow's own, on OpenROAD's extraction with the kit's
rules, which is how sign-off extracts. Arrivals are at ss, without derates,
for registers and SRAM clock pins (the held-off port 1 of each histogram
RAM left out).

The clock is the problem
------------------------

With revision 4's settings the routed design met setup with +0.273 ns, but
the clock arrived at the registers between 4.71 and 5.54 ns, 0.84 ns apart,
and the two ECO rounds ended at -0.508 ns. Revision 4 itself had
0.554 ns of skew at ss, of its 0.625 ns bound. Its worst pair was the
template RAM's ``clk0`` (5.050 ns) against channel 3's hit finder history
(4.496 ns). Two things made its late end:

- Each SRAM port's gate stands where its wrapper's logic is placed. The tree
  builder balances the gate's clock pin with the registers and then adds
  the gate's own 0.3 ns, and the template RAM's gate hung on a leaf 100 um
  away.
- An inferred gate serves up to 32 bits that load together, but the placer
  puts those bits where their data goes. One of the separator's groups took
  its clock 1.1 mm from its gate, through three levels of its own tree
  (4.95 ns).

At 10 ns every branch is longer than the estimate that the tree builder
balanced it on. Across the 13,047 clock pins of one layout the routed
arrival came 0.18 ns later than the tree stage's estimate on average, with
a spread of 0.075 ns (standard deviation), from -0.04 to +0.48 ns. The trunk
grew by 0.02 to 0.08 ns, the gated branches by 0.1 to 0.4 ns, most on nets of
a millimetre or more. The tree has 10 to 12 levels, because most registers
stand behind two gates: their unit's gate near the root and their group's.

Runs that decided
-----------------

========  ==================================  ==================  ===============  ========  ========
Run       Change                              Tree, registers     Routed, all      Routed    Overflow
                                              (ns at ss)          sinks (ns)       setup
========  ==================================  ==================  ===============  ========  ========
f1        revision 4's settings               4.547 to 4.864      4.707 to 5.543   +0.273    4,736
f2        inferred gates at their registers,  4.341 to 4.695      4.507 to 5.166   +0.069    5,344
          SRAM port gates at their pins
t1        f2, clock nets routed first         as f2               4.496 to 5.174   +0.103    5,344
t2        f2, tree on the extraction rules    4.245 to 4.987      4.615 to 5.873   +0.094    3,667
v1        f2, clkbuf_8 and clkbuf_16 only     4.053 to 4.420      4.127 to 4.806   +0.490    5,806
v2        v1, tree skew bound 0.25 ns         5.723 to 5.967      5.771 to 6.510   +0.163    5,957
v3        f2, wide rule on half the levels    as f2               4.414 to 5.013   -0.118    7,666
========  ==================================  ==================  ===============  ========  ========

- **f2** moved 339 gates before the tree, 187 um on average, and took the
  routed skew from 0.84 to 0.66 ns. Its ECO still ended at -0.261 ns.
- **t1** gave every clock net a length bound, so the router takes them
  first. Nothing moved: the clock nets had not been pushed round.
- **t2** had the tree builder read the extraction rules. The tree came out
  worse, and the routed skew 1.26 ns.
- **v1** left out the smallest clock buffer. The tree came 0.3 ns shorter, the
  routed setup slack went from +0.07 to +0.49 ns, and the skew stayed at
  0.68 ns. This is the setting kept.
- **v2** bounded the tree's skew at 0.25 ns. The builder met it by padding
  the early branches, 1.6 ns more insertion delay, and the routed skew was
  still 0.74 ns.
- **v3** gave the wide rule to half of the tree's levels. The skew fell to
  0.60 ns, but the overflow rose to 7,666 and setup to -0.118 ns.

Three more tries were dropped at the tree stage: copies of the gates at
their registers (1,209 and 1,501 copies, 0.15 to 0.6 ns more insertion
delay), the SRAM port gates' clock taken one level up (their pins then came
up to 5.09 ns), and the tree builder's own evening of the routed tree,
which took its skew figure from 762 to 706 ps. A wire estimate for the clock
fitted to the routed layers changed nothing, because the tree builder prices
its wires by the layers it routes them on.

The ECO
-------

The flow's ECO repairs timing and limits on the extracted design and then
routes every signal net again, because in revision 4 nets routed alone went
round the windows. At 10 ns that gave new detours in each round. On v1's
route two rounds went from +0.490 ns to -0.347 and then +0.189 ns, with 90
pins over the slew limit. Routing only the changed nets after a round of
timing repairs ran for over ten minutes without settling in the crowded
gaps.

Revision 5's ECO therefore:

1. repairs the limits alone, with the scan enable's tree included, and
   routes the changed nets (175 cells, 247 nets);
2. repairs setup and hold on the routed design in small steps, each routed
   and extracted again, a losing step taken back (172 cells);
3. repairs the limits once more, since step 2 does not time the scan
   enable's tree;
4. routes again every net whose wire is over three times its span plus
   200 um.

Step 4 came from the first layout with steps 1 to 3, which ended at
+0.225 ns with three pins over the slew limit. Two nets ran 2,276 and
1,871 um for spans of 166 and 410 um; routed again they took 192 and
473 um, and no pin was left over a limit (+0.234 ns).

The whole run
-------------

Run ``fwhole2`` (``signoff run signoff/hawaiite_fex_fast.toml -j 6
--record``, 25 minutes) judged the layout that ``make fast-final`` builds
with these settings:

======================================  ==================================
Figure                                  fwhole2
======================================  ==================================
setup at ss (goal +0.20 ns)             +0.228 ns
hold at ff                              +0.015 ns
setup and hold, shift mode              +4.192 / +0.015 ns
workload power at tt (bound 130 mW)     116.46 mW (clock 24.46, macros 44.18)
IR drop                                 0.48%
synthesized cells                       54,211
slew, capacitance, fanout               0 pins over
DRC, LVS, antennas, routing             pass
======================================  ==================================

The verdict was SIGNOFF FAIL on ``coverage`` and ``mutants``, which could
not run because the locked pileup run fails at 10.0 ns with no mutant
(review row F6), and OPEN on the three bench runs and their gate-level
runs already listed. Both are listed in ``signoff/pending`` since.

Run ``fwhole3``, the same command with both listed (25 minutes), gave
SIGNOFF OPEN: 26 checks passed, with the same figures, and ``bench``,
``coverage``, ``mutants`` and ``gatesim`` open.

The own checks on the same layout: clock skew 0.779 / 0.379 / 0.240 ns at
ss / tt / ff (bound 0.50 ns, missed at ss), idle ratio 6.11% (4.411 of
72.204 mW), scan shift through 8 chains of 1630 to 1631 flops, 50.29%
routed utilization, four-state after reset with 400 checks passed on the RTL
and the routed netlist. ``make fast-gate-slack`` read the worst enable of
each gate class at ss: front gates +0.706 ns, other unit gates +0.605 ns,
inferred group gates +0.766 ns, SRAM port gates +4.090 ns, and ``hit_ready``
+0.983 ns to the hit merge's two data gates and +2.076 ns to its flops.

Scan and insertion delay
------------------------

The floorplan stage swapped all 13,047 flops for their scan twins and joined
the test enables of all 321 inferred gates to ``scan_en``; the RTL gates take
it from their wrappers. The eight chains were stitched anew and hold 1,630 to
1,631 flops each, and the own scan check shifted a walking one through all
of them on the routed netlist.

The tree's insertion delay is 4.10 to 4.88 ns at ss. The trunk over the die,
from the clock pin to the unit gates near the root, takes 1.0 to 2.1 ns of
it. The rest is the two levels of gates and the branches behind them, which
the tree builder pads to the deepest one. Taking the smallest clock buffer
out shortened it by 0.3 ns; a shorter tree needs fewer gate levels, which is
a change of the gating, not of the layout (review row F9).

Loops before and after
----------------------

Worst setup slack at ss to each loop's endpoints, on the routed layouts
with sign-off's constraints and OpenROAD's extraction (a short script on
``scripts/read_layout.tcl``, run on both final layouts). The placed column
is the measurement's, with ideal clocks.

====================================  ================  ================  ===============
Loop                                  Revision 4,       Revision 4 RTL    Revision 5,
                                      routed, 12.5 ns   placed, 10.0 ns   routed, 10.0 ns
====================================  ================  ================  ===============
tracker, ``raised``                   +1.335            +1.051            +0.935
tracker, ``lowered``                  +1.350            +1.010            +0.836
pole-zero, ``corrected``              +1.257            +1.047            +0.972
restorer's average                    +1.446            +1.044            +0.972
restorer's hold-off count             +1.914            +1.136            +0.777
histogram read-increment-write        +1.597            +1.310            +0.668
hit finder's divider (``remainder``)  +1.301            +0.893            +0.620
====================================  ================  ================  ===============

Every loop keeps more than the +0.20 ns goal, so none was restructured.

Power by unit
-------------

``scripts/power_by_unit.py`` on runs ``lpwhole1`` and ``fwhole2``, in mW at
tt. Revision 5 runs the same workload 25% faster, and its standard cells
draw 29% more, close to the clock's share:

===========================  ==========  ==========  =====
Unit (all channels summed)   Revision 4  Revision 5  Ratio
===========================  ==========  ==========  =====
hit finders                  14.35       18.88       1.32
restorers                    8.34        10.46       1.26
FIRs                         6.26        8.05        1.29
pole-zero filters            4.39        5.82        1.33
trackers                     4.03        5.36        1.33
separator                    8.15        10.25       1.26
hit merge                    3.70        4.76        1.29
register bank                1.38        1.67        1.21
standard cells, all          56.02       72.27       1.29
sequential                   21.05       26.29       1.25
clock tree                   18.64       24.47       1.31
combinational                16.33       21.51       1.32
SRAMs' Liberty               6.58        8.18        1.24
SRAMs at 4 mW each           36.00       36.00       1.00
total                        98.60       116.46      1.18
===========================  ==========  ==========  =====

The clock tree and the logic grow a little more than the clock. The tree
has fewer buffers than revision 4's (2,034 against 2,306) but only of the
two larger sizes, and the netlist synthesized at 10 ns has 3,300 cells more.

Idle ratio
----------

In the idle run at 10.0 ns the standard cells draw 4.411 mW against 72.204
mW in the workload window, 6.11% (revision 4: 6.15%). The channels are
disabled in the idle run, so the front gates stop their trees, and what is
left is the trunk up to the unit gates, the ring node and the register
bank's polls. Both windows run at 10.0 ns, as sign-off's power run does.

Picture
-------

``make fast-picture`` draws the routed layout with the clock gates marked
(``doc/images/fast_small.png``, in the README). The inferred gates sit at
the centres of their registers, most in the west pockets and along the
middle row, where the channels and the separator are.

The bench at 10.0 ns
--------------------

``make fast-bench`` and ``make fast-base-runs`` ran the bench's twelve runs
and the base revision's runs with the restorer disabled on revision 5's RTL
at ``+period_ns=10.0``:

- twelve runs: 9 passed (workload 133 hits per channel per 1000 cycles,
  idle, backpressure, shapes, histogram, template, both reset runs, marker),
  and pileup, enable and restorer failed on the bench's own plan checks;
- base runs: 10 passed, and pileup and enable failed in the same way.

The same three runs fail with the same messages at 10.0 ns on the base
revision's RTL (pileup, enable) and on the metal revision's (pileup,
enable, restorer), and pass at 12.5 ns on revision 5's RTL. Sign-off's bench
and gate-level runs gave the same picture (runs ``fwhole2`` and ``fwhole3``),
and the extra runs of the sign-off configuration (workload, the
backpressure run with the marker case, both reset runs) passed. The
messages are in ``signoff/pending``.
