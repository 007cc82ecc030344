Layout of the 256-bin derivative
================================

The derivative (``hawaiite_fex_h256``) has revision 4's function with nine
1 kbyte SRAMs and an outline of its own. This record covers its first
synthesis, the outline's arithmetic, the two floorplans that were placed and
routed, the ECO that closed the chosen one and its own checks. The figures
come from runs in ``build/hawaiite_fex_h256`` on the commits that follow
``1e7cf48``, with 8 threads in every layout stage.

First synthesis
---------------

=================  ============  ===========
Figure             Revision 4    Derivative
=================  ============  ===========
cells              50,939        51,051
registers          13,047        13,039
clock gates        358           356
SRAMs              9             9
=================  ============  ===========

The derivative loses one address bit in each histogram path (8 registers),
but synthesis came out 112 cells larger, not about 200 smaller as the plan
estimated. The difference lies in how synthesis maps the clamp and the
register bank's decode, and we left it as synthesized.

Outline from the channels
-------------------------

Every RAM is now 479.78 x 397.5 um. The middle row's four windows and their
60 um gaps take 2159.1 um, and with the base's west strip of 218.2 um the
core is 2377.28 um wide (5,168 sites). The height comes from the streets.
In revision 4's placement street 1 held about 205,000 um2 of cells and
street 2 about 154,000 um2. At 50% placed these need about 181 and 138 um
with the halos, and the base's floorplan-alternative run had already seen
streets of 170.0 and 168.3 um overflow by 8,239 to 11,232 tracks. The first
floorplan therefore keeps the base's channels (street 1 195.9 um under the
template RAM, street 2 147.6 um, strip 218.2 um), placed on the SRAM grid:

- south row on the core's bottom edge, top edge at 414.8 um;
- middle row from 562.4 to 959.9 um (street 2 147.6 um);
- template RAM from 1155.8 to 1553.3 um (street 1 195.9 um under it), with
  16.32 um of rows above it for the capture registers of its second port;
- core top at 1574.88 um and the histograms of the north row from 1176.5
  to 1574.0 um, so street 1 is 216.6 um at the histograms.

The die is 2397.40 x 1584.88 um (3,799,591 um2, 1.513:1), 0.85% under the
base's 3,832,196 um2 and 409 um2 under the specification's ceiling of
3,800,000 um2. The north-west pocket grows from 491.3 to 897.9 um and the
south-west pocket from 996.1 to 1402.7 um. The smaller alternative sizes
street 1 for 50% of the cells that the first floorplan's placement put
there (about 183,000 um2), which gives 162 um and, on the SRAM grid,
168.3 um under the template. Its die is 2397.40 x 1557.68 um
(3,734,382 um2, 1.539:1).

Floorplans judged
-----------------

Both floorplans were built from the same netlist and placed and routed
with the same settings (``make h256-<stage>`` and ``make h256-alt-<stage>``).
Revision 4's own global route was rerun in this session for comparison.

======================  ===============  ===============  ===============
Figure                  Base channels    Smaller          Revision 4
======================  ===============  ===============  ===============
die (um2)               3,799,591        3,734,382        3,832,196
aspect                  1.513            1.539            1.500
placed utilization      35.92%           37.10%           42.82%
north-west pocket       16.8%            26.4%            49.1%
street 1                40.9%            38.5%            46.1%
west strip              51.4%            47.3%            48.1%
street 2                50.2%            50.9%            46.3%
south-west pocket       43.9%            44.4%            49.3%
placed WNS (ss)         +0.734 ns        +0.814 ns        +0.751 ns
global route overflow   1,701            1,989            2,768
middle-row gaps         1,145 vertical   1,397 vertical   1,314 vertical
global route WNS        -1.246 ns        -0.130 ns        +0.300 ns
WNS after the tree      +0.732 ns        +1.803 ns
======================  ===============  ===============  ===============

Global route here has no repair, so its slack is an estimate before the
tree's repair. In the base channels its six failing endpoints are all
``u_regs.response_read_data``: the register bank sits in street 2 near
x = 1000 to 1200 um, and its read multiplexer gathers channel fields from
the west strip (x = 110 um) and street 1 through 0.2 pF wires. The tree's
repair took the path to +0.73 ns. Both floorplans keep every region below
55%, and their overflow is lower than revision 4's, which routes clean. In
the picture of the global route the logic stays in the west half, and the
north-west pocket's upper half stays empty in the base channels.

The smaller outline met the same density, overflow and timing bars, but its
die is 1.539:1, and the project's floorplan check holds the outline to 3:2
within 1%. The specification asks for a rectangle of about 3:2 and sets no
other figure for the derivative, so we did not widen that tolerance, and
the floorplan with the base's channels was taken. At this width a die within
1% of 3:2 must be at least 1582.4 um high, so the taken outline is also the
smallest that meets it with these channels.

Routing and ECO
---------------

============================  ==========  =========  ======  =====  ==========
Step                          Setup (ss)  Hold (ff)  Slew    Cap    DRC
============================  ==========  =========  ======  =====  ==========
tree                          +0.732 ns   +0.100 ns  0       0
global route in routing       -2.131 ns   +0.067 ns  210     0      3,519 over
detailed route                -0.562 ns   +0.027 ns  192     0      0
ECO, round 1 (all nets)       +0.499 ns   +0.093 ns  20      0      0
ECO, round 2 (all nets)       -0.132 ns   +0.095 ns  15      0      0
ECO, round 3 (all nets)       +0.381 ns   +0.097 ns  14      0      0
ECO on the routed design      +0.267 ns   +0.081 ns  0       0      0
final                         +0.267 ns   +0.060 ns  0       0      0
============================  ==========  =========  ======  =====  ==========

The low-power revision's ECO routes every signal net again after each
round. Here each such round moved the register bank's paths by up to
0.6 ns: the routed slack of -0.562 ns is a hit counter's clear and
increment through the same read decode, and after round 2 a read path
was back at -0.132 ns. Fourteen pins stayed over the slew limit, most of
them behind buffers that the antenna repair put on long wires. The
derivative now takes the speed grade's ECO (``flow/eco_routed.tcl``, moved
there from the speed grade's settings without a change): one round for the
limits, which routes 115 changed nets alone, then the layout tool's repair on
the routed design in small steps (989 cells), a last round for the limits if
any are left, and nine detoured nets routed again. That left +0.267 ns of
setup, +0.081 ns of hold and no pin over a limit.

The histogram's half-cycle loop, read on the 1 kbyte macro's Liberty, has
+2.096 ns at placement and +2.004 ns after the tree
(``make h256-endpoint-table``). Revision 4's record gives +1.597 ns for the
same loop on the 2 kbyte macro in its routed layout, a figure from another
stage, so the two are not compared further. The channels' front gates keep
+2.210 ns after the tree.

Own checks of the routed layout
-------------------------------

=====================  =================================================
Check                  Result
=====================  =================================================
clock skew             ss 0.618 ns, tt 0.321 ns, ff 0.206 ns (bound 0.625)
idle ratio             6.90% (3.806 of 55.186 mW of standard cells)
utilization            41.97% routed, outline sized from its channels
floorplan              10 of 10, pins in the base revision's order
abstract               10 of 10 items
scan shift             8 chains of 1629 to 1630 flops
four-state             400 passed on the RTL and on the routed netlist
=====================  =================================================

The skew at ss passes by 7 ps. Its earliest sink is the clock pin of
channel 3's histogram RAM and its latest a drop counter of the register
bank, the same register bank whose paths the ECO worked on.

Sign-off
--------

The first whole run, ``h256whole1``, passed 26 checks and failed four:

.. code-block:: text

    ERROR power        0 of 1 items passed, 685 s
    ERROR ir           0 of 1 items passed, 685 s
            error run: power.macro_mw: sky130_sram_2kbyte_1rw1r_32x512_8 must be a macro of the layout, with a power above zero
    ERROR goals        5 of 6 items passed, 0 s
            error power_mw: this run measured no figure power_mw; ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hawaiite_fex_h256: run once with --record, and commit it

The derivative's locked limits include the low-power revision's, which
include the base revision's, and those give each SRAM master its 4 mW,
the 2 kbyte one included. Sign-off requires every master so named to be in
the layout, and the derivative has only the 1 kbyte macro, so the power and
IR drop checks stop before they compute anything, and the power goal has no
figure. Nothing in the design or its configuration can answer that without
adding a macro that serves no function, so ``power``, ``ir`` and the power
goal stand in ``signoff/pending`` with reasons that start ``tool:``, and
two own figures stand in:

- ``make h256-ir-drop`` runs the layout tool's static IR analysis on the
  routed layout at tt, with the workload's activity from the idle-ratio
  run, each SRAM at 4 mW and the chip's feed points of the sign-off
  configuration: 0.47% on VPWR and 0.46% on VGND (8.42 and 8.22 mV), with
  91.2 mW in all. ``make h256-ir-drop-negative`` gives every SRAM a
  thousand times its power, and the check fails on both nets.
- On revision 4's routed layout the same check reads 0.45% / 0.44% and
  92.0 mW, where sign-off read 0.38% and 98.6 mW, so the own check reads the
  drop a little higher and the power a little lower than sign-off does.

The second run, ``h256whole2``, was made with ``--record`` and those rows
in ``signoff/pending``, on the layout above (commit ``fad0216``):

.. code-block:: text

    OPEN  power        0 of 1 items passed, 622 s
    OPEN  ir           0 of 1 items passed, 622 s
    OPEN  goals        5 of 6 items passed, 0 s
    SIGNOFF OPEN hawaiite_fex_h256 (not signed off): 26 passed; open: power, ir, goals; not applicable: frozen, rebuilt, levels, faults, record

===================  ==============================================
Figure               ``h256whole2``
===================  ==============================================
setup at ss          +0.267 ns (shift mode +4.393 ns)
hold at ff           +0.080 ns
die area             3,799,591 um2
synthesized cells    51,042
bench                16 of 16 runs; 24 of 24 gate-level runs
coverage             99.09% of lines, 96.22% of branches
mutants              30 of 30, 19 of 20 in control logic
throughput           133 hits per channel per 1000 cycles
DRC, LVS, antennas   pass
===================  ==============================================

The derivative is therefore not signed off: every check that sign-off can
run passes, and power and IR drop rest on the own figures above.

The power and IR drop checks were tried again as ``h256power2`` (``--only
power,ir``, sign-off 1.6d, commit ``c603c50``) on a layout rebuilt from a
fresh build folder, whose ``final.def`` is byte-identical to the one above.
Sign-off ran the workload for 848 s and stopped on the same entry, so the
rows stay:

.. code-block:: text

    OPEN  power        0 of 1 items passed, 848 s
            error run: power.macro_mw: sky130_sram_2kbyte_1rw1r_32x512_8 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 848 s
