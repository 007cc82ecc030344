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
backpressure run with the marker case, both reset runs) passed. The cause
of each failure and its fix for revision 5 are in record The bench at 10.0
ns, and since then the runs pass at 10.0 ns.

Skew after the ECO against run v1
---------------------------------

Run v1's routed skew was 0.68 ns, while the own check reads 0.779 ns on the
final layout. Both readings count the same 12,894 sinks (12,880 register
clock pins, 14 SRAM clock pins, the four held-off histogram ``clk1`` pins
and the clock gates left out, the lockup latch in), without derates, on
OpenROAD's extraction with the slow rules. ``scripts/clock_skew.tcl`` on
the route stage's database (v1's layout) and on the final one gives:

======  ==========  ===================================  ==============================  =====
Corner  Layout      Earliest sink                        Latest sink                     Skew
======  ==========  ===================================  ==============================  =====
ss      route (v1)  4.128 ``u_ch3`` window RAM ``clk0``  4.806 ``u_ch1`` ``hold_data``   0.678
ss      final       4.099, the same pin                  4.878, the same flop            0.779
ff      route (v1)  1.490 ``u_ch2`` ``record_time``      1.705 ``hold_data``             0.215
ff      final       1.490, the same flop                 1.730, the same flop            0.240
======  ==========  ===================================  ==============================  =====

The ECO added, resized or moved no clock buffer or gate, but its incremental
routing around a crowded patch near (1228-1297, 911-938) um took 144 of the
2,394 clock nets on new routes. The trunk net ``clknet_4_6__f_clk`` went
from 617 to 641 um and 161 to 172 fF (+0.021 ns, and +0.011 ns from its
slew in the next stage), and the histogram unit's leaf net and three more
added 0.004 to 0.015 ns each, so ``u_ch1``'s histogram came 0.072 ns later.
At the early end the window RAMs' port-gate leaf lost 10 fF of coupling
when its neighbours moved away (-0.029 ns). Which of the ECO's four steps
made each route was not read, because no database is kept between them.

Hold at ff by class
-------------------

Sign-off's endpoint tables of run ``fwhole3`` give the same worst 50 hold
endpoints at ff in both modes, from +0.015 ns. The paths were timed again
with sign-off's constraints and parasitics to read their common clock path,
and each gate chain was traced in the routed netlist.

=======================  =====  ======  ================================================
Class                    Count  Worst   Launch and capture
=======================  =====  ======  ================================================
scan hops (``SCD``)      40     +0.015  across units (hit merge, channel groups, register
                                        bank into histogram and separator groups), 5 of
                                        them between two separator groups
gated branches (``D``)   10     +0.032  channel front-gate groups into the same channel's
                                        histogram or the hit merge
SRAM pins                0      -       none; the worst anywhere is +0.086 (template RAM
                                        ``din0``)
within one branch        0      -       none; the worst anywhere is +0.109
=======================  =====  ======  ================================================

Most of these paths share only the trunk (0.024 to 0.039 ns of common path),
which the fold leaves as it is. Estimated from each path's common path at
the unit gate's clock pin, the fold takes 0.013 to 0.105 ns of credit from
9,191 of the 26,806 hold endpoints, the most between the separator's groups
(the queue entries lose up to 0.088 ns, close to the plan's 0.08 ns). One of
the worst 50 then goes negative: the scan hop into
``u_separator.product1_scaled[17]`` from +0.020 to -0.019 ns, and endpoints
under +0.05 ns go from 31 to 167. These are estimates before any hold repair
and assume the tree keeps its insertion delays. The fold's own tree-stage
figures are in section One gate level.

One gate level
--------------

The fourth attempt on the skew took away the second gate level: in a
netlist step after synthesis (``make fold``, ``scripts/fold_clock_gates.py``)
each of the 316 inferred gates that stood behind one of 10 gates of the RTL
(the four front gates, the four histogram gates, the hit merge's and the
separator's) takes an AND of that gate's enable and its own, and its clock
from that gate's clock. The RTL gates then drive only their units'
registers that belong to no group. Every gate still drives 8 flops or more,
which the step checks. The RTL, the bench and revision 5's sources do not
change.

``make fold-equiv`` proves the folded netlist equal to synthesis's,
register by register with the gates read as the enables of their flops: in
function with ``scan_en`` at 0, and in scan mode on copies whose inferred
gates take ``scan_en`` as their test enable, as the floorplan joins them.
Both gave EQUIVALENT. ``make fold-equiv-negative`` folds the separator's
groups without the separator's own enable, and the proof fails it with 162
points that differ. ``make fold-equiv-layout`` proved the finished layout of
tree ``chain`` (below) equal to the folded netlist in function, with
registers paired by behaviour for its gate copies and lockup latches.
Sign-off's equivalence and RTL checks and the four-state check were not run
on a folded layout, since none was taken.

Each tree below was built on the same folded netlist and placement (43.55%,
largest region 50.4%, the north-west pocket) and read with
``scripts/tree_report.tcl`` (``make fast-fold-tree-report``, with
``TREE_STAGE=route`` after routing): all 12,894 clock sinks of ``clk``,
estimated wires at the tree stage, the route stage's own extraction at ss
and ff after routing (the route stage extracts no tt). Setup and hold are
the stage's worst, the route stage's before any ECO. ``FOLD_TREE`` names
the settings (``flow/settings_fold.tcl`` for ``chain``, else
``flow/fold_trees/``). ``builder``, ``copies`` and ``hubs`` were built and
routed twice, from copies of these settings and then from the files of
commit ``4b2af28``, and ``chain``'s tree stage three times, the last from
that commit, each time with the same figures.

===========  ========================================  ===================  ===========  ==============  ===============
Tree         Change                                    Tree stage skew,     Insertion,   Routed skew,    Routed setup /
                                                       ss / tt / ff (ns)    ss (ns)      ss / ff (ns)    hold (ns)
===========  ========================================  ===================  ===========  ==============  ===============
unfolded     revision 5 as signed off (run v1 again)   0.367 / 0.198 /      4.05 - 4.42  0.678 / 0.215   +0.490 / +0.008
                                                       0.136
fold only    revision 5's settings                     0.334 / 0.204 /      4.32 - 4.66  not routed      -
                                                       0.146
no timing    the tree builder spends no skew on        0.365 / 0.194 /      5.56 - 5.92  not routed      -
             paths                                     0.133
builder      no timing and a skew limit                0.261 / 0.146 /      4.13 - 4.40  0.722 / 0.224   +0.299 / -0.046
                                                       0.108
limit        a skew limit of 0.19 ns, spending skew    0.264 / 0.156 /      4.57 - 4.84  not routed      -
             on paths                                  0.105
copies       builder, with each gate copied for each   0.243 / 0.132 /      3.80 - 4.04  0.720 / 0.214   +0.314 / -0.004
             channel that holds 8 of its registers     0.100
             (39 gates, 48 copies)
chain        copies, no timing, and a trunk of 21      0.303 / 0.189 /      5.82 - 6.12  0.526 / 0.204   +0.684 / +0.008
             points along the streets and the west     0.139
             strip, chained from the clock pin
hubs         copies, a skew limit, and a trunk of 17   0.317 / 0.189 /      4.98 - 5.30  0.605 / 0.217   -0.257 / -0.015
             points at most four buffers deep          0.135
===========  ========================================  ===================  ===========  ==============  ===============

The skew limit's value did not matter: 0.10, 0.19, 0.30 and 0.50 ns and 2%
of the period gave the same tree as ``builder``, and the tree builder's
messages said each limit was met.

The gate before routing. No tree met the plan's figure of about 0.19 ns at
the tree stage; ``copies`` came nearest with 0.243 ns. A sink's growth
estimated from its longest clock net, fitted on revision 5's own layout
(routed minus tree-stage arrival of its 12,894 sinks), is -0.040 ns plus
0.291 ns per mm, with nine sinks in ten within about 0.12 ns of it. By that
estimate ``builder`` would route to 0.324 ns and ``chain`` to 0.392 ns, under
0.50 ns, but the same estimate gives 0.399 ns for revision 5's own tree,
which routed to 0.678 ns. Since the estimate was seen to miss by 0.28 ns
and a route stage takes about four minutes here, four trees were routed to
measure their growth instead of judging them by it.

Where the growth comes from. In every tree the routed arrivals came 0.0 to
0.5 ns later than the tree stage's, and the spread of that growth, not the
tree stage's skew, made the routed skew:

- ``builder``: the late end is a few separator groups whose gate stands in
  one street and whose registers lie in the other. The net from the gate's
  first buffer spans 924 um but was routed 1,922 um round the middle SRAM
  row (another: 659 um routed 1,669 um), +0.52 to +0.57 ns.
- ``copies`` removed those crossings, but then the unit gates' large
  subtrees grew +0.28 ns on average against +0.17 ns behind the groups'
  gates. Sinks with fewer levels (longer nets) grew most: +0.35 ns at 10
  levels, +0.04 ns at 13.
- ``hubs``: growth by channel, read on the front gates' copies, was
  +0.05 ns in the south pocket, +0.15 ns in street 1, +0.30 ns in the west
  strip and +0.33 ns in street 2. Its worst setup path ended at a folded
  gate's enable in the separator (-0.257 ns).
- ``chain``: the trunk's points keep each branch inside its own channel,
  and the growth was the most even. At ss at the route stage the early
  end was 5 ungated timebase registers on the tap at the clock pin
  (5.859 ns, -0.026 ns of growth); the other 12,889 sinks lay within
  0.464 ns, and the late end was 85 sinks over 6.3 ns: 20 behind the
  histogram gate of channel 1 (+0.39 ns) and 65 behind seven separator
  groups.

The one tree taken on through the ECO and the final stage was ``chain``
(``make fast-fold-final``, ``make fast-fold-clock-skew``, with the
speed grade's own checks):

=====================================  ============================================
Figure (``chain``, final stage)        Value
=====================================  ============================================
Own skew check, ss / tt / ff           0.528 / 0.284 / 0.209 ns (fails at ss)
Insertion delay at ss                  5.857 to 6.386 ns (revision 5: 4.099 to
                                       4.878 ns)
Worst setup at ss, the flow's own      +0.030 ns, from the core reset synchronizer
                                       to a folded gate's enable
Worst hold at ff, the flow's own       +0.052 ns
Utilization                            50.66% routed
Idle ratio, the own check              14.95% (10.612 of 70.974 mW at tt; revision
                                       5: 6.11%); the idle clock tree takes 9.42 mW
Workload power at tt                   standard cells 70.97 mW in the idle ratio's
                                       run (revision 5: 72.20 mW); sign-off's power
                                       check was not run
=====================================  ============================================

The fold carries each unit gate's enable, which the core reset
synchronizer drives among others, from 10 gate pins to 326, and those pins
lead their registers by up to 1.1 ns by design. At the tree stage those
enables had +1.146 ns, and the route stage's worst path anywhere +0.684 ns.
The ECO's repair left +0.384 ns, and its last round, which routed 13 nets
and 3 detours again, ended with a folded enable from the core reset
synchronizer at +0.030 ns, below the goal of +0.20 ns. Between a unit's
registers and its folded groups, hold at ff at the tree stage was +0.134 ns
(data) and +0.104 ns (scan hops) from unit to groups, +0.158 and +0.106 ns
from groups to unit, the same in the functional and the shift
constraints. The estimate in section Hold at ff by
class, which assumed revision 5's insertion delays, does not apply to these
trees.

Decision: the fold is not taken. No routed tree met 0.50 ns at ss, the one
finished layout missed the setup goal as well, and so no whole sign-off
run was made on it. Revision 5 stays as signed off in run ``fwhole4``, and
its skew stays listed at 0.779 ns at ss. The fold's best routed figure,
0.528 ns with ``chain``, came with about 1.5 ns more insertion delay and the
enables' setup lost. What the figures point to is the router's growth on
long clock nets, different in each channel, which no tree built on
estimated wires foresaw: a tree balanced on the global router's wires
would be the next thing to try. The fold's netlist step, its proofs and
the tree settings stay in the repository (``eco/fold.mk``) so that these
figures can be made again; no released revision uses them.
