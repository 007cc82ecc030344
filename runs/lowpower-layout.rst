Layout of the low-power revision
================================

The low-power revision is placed and routed anew in the base revision's
floorplan, read back as the final revision's is, with the same spare groups,
grid and reset tree. What is new to the layout is its clock network: 321
gates inferred by synthesis in front of the register groups and 18 gates in
front of the SRAM ports, below the 19 unit gates of the RTL. This record
follows the runs that decided the tree, the routing and the ECO, in order.
All figures are the flow's own unless marked as sign-off's. Every run used
the make targets ``lowpower-*`` on 8 threads, except the scratch trials of
the tree, which ran the clock tree stage's commands and a global route on
4 threads in the build folder.

Run lp1: groups of up to 16 bits, stock tree
--------------------------------------------

Synthesis gave 581 inferred gates over 8,040 bits (618 gates in all). The
placement landed at 43.17% with +0.519 ns of setup and +0.138 ns of hold.
The tree builder made 2,266 buffers, 979 of them ``clkbuf_16``, against
1,053 in the final revision: every gated net got a tree of its own, a root
buffer and a leaf buffer included. The registers' arrival at ss spread from
4.186 to 4.513 ns. The routing stage's global route then overflowed on
8,459 gcell edges, over the flow's limit of 8,000, and stopped before
detailed routing. The placement's own global route had shown the cause
coming: 2,855 against the final revision's 1,330, with the vertical
overflow in the middle row's gaps up from 138 to 1,553. By region the
routing stage's overflow grew most in the streets (street 2 from 754 to
3,551, street 1 from 288 to 1,716), where the gated trees lie.

Trials of the tree
------------------

On lp1's placement and on a synthesis with up to 64 bits a gate, the clock
tree stage was run with other options and routed globally:

===================================================  ========  ==========  =================
Trial                                                Buffers   Overflow    Registers at ss
===================================================  ========  ==========  =================
16 bits, stock rules (lp1)                           2,266     8,459       4.186 to 4.513
16 bits, non-default rule on the trunk only          2,266     6,758
16 bits, no non-default rule                         2,266     6,666
16 bits, the tree built on the unit gates' nets
only, gated nets left unbuffered                     997       4,427       4.503 to 8.210
64 bits, stock rules                                 1,815     6,148       4.500 to 4.767
64 bits, rule on the trunk only                      1,815     4,127       4.500 to 4.767
64 bits, no rule                                     1,815     3,970       4.500 to 4.767
64 bits, trunk rule, gates copied by the builder     1,423     5,529       4.110 to 4.373
64 bits, trunk rule, skew bound 0.35 ns              2,287     4,955       4.639 to 4.865
32 bits, rule on the trunk only                      2,242     4,074       3.947 to 4.297
===================================================  ========  ==========  =================

The stock rule on half of the tree's levels doubled the clock's share of
the streets once there were hundreds of gated nets, and the trunk alone
needs it. Leaving the gated nets without trees left them unbalanced (a skew
of 2.1 ns in the builder's report), so that was dropped. Fewer, larger
groups cut the overflow most.

Run lp2: groups of up to 64 bits, trunk rule
--------------------------------------------

This run routed with no violation and an overflow of 3,857, but the
registers' arrival at ss after routing spread from 4.704 to 5.986 ns. The
largest groups held flops across a street, and the trees behind their
gates, four levels deep, came out late on their routed wires (one
separator group: 5.58 ns against 4.8 ns for its neighbours). After the ECO
round setup stood at -0.623 ns.

Run lp3: groups of up to 32 bits, trunk rule
--------------------------------------------

With 321 inferred gates the route overflowed on 4,019 edges and routed
clean, and the registers spread from 4.090 to 4.733 ns. A sign-off run of
some checks on this layout (run p3, ``--only slack,electrical,clocks,power``)
gave:

- ``power_mw`` 97.728, against the bound of 130.0 and the metal revision's
  151.59;
- setup +0.140 ns at ss, under the goal of +0.20 ns, and hold +0.067 ns;
- 39 pins over the slew limit at ss and one over its capacitance limit,
  all on nets that the ECO had buffered through the gap west of channel 1's
  window and that the router then led round the window;
- ``clocks`` passed, and our own skew check read 0.642 ns at ss, over the
  0.625 ns bound.

The flow had read these layouts 0.07 ns worse in setup than sign-off and had
seen none of the slew faults, because it extracted with the layout tool
(record Flow timing against sign-off).

Run lp4: sign-off's extraction in the flow
------------------------------------------

The revision's settings then took OpenROAD's extraction after routing and
wire estimates fitted to it. The routed layout read +0.881 ns of setup and
+0.025 ns of hold, with 131 slew faults, and after the ECO round +0.518 ns
and +0.085 ns with 9 slew and 2 capacitance faults left. The skew came down
to 0.547 ns at ss (0.261 at tt, 0.170 at ff), the latest sink being the
template's first port. The remaining faults lie again on nets from the
south-west pocket that the ECO buffered inside the middle row's gap west of
channel 1's window. The gap's tracks were taken, so the router led each of
them round the window by the west strip: one of them, 234 um from driver
to load, was 2,444 um long.

Run lp5 and trials of the ECO
-----------------------------

A second round repaired those 9 nets, and the router led 8 of the new ones
round the window again. One of them lay on the path from
``u_regs.channel_enable[0]``, and setup fell to -0.415 ns. The traffic in
the gap was traced to its ends: 63 nets run from the separator's record
and emit registers, which the placer had put in street 1, to the hit
merge's separator FIFO in street 2, where the final revision had placed
those registers in street 2 beside the FIFO. So the gap west of channel 1's
window carries the records here, and its overflow in the routing stage
(1,045) is no higher than the final revision's (1,338). What differs is the
ECO's own routing.

On copies of lp4's routed database, the ECO stage was run with one change
each:

==========================================================  ========  ======  =============
ECO trial                                                   Setup     Hold    Over limits
==========================================================  ========  ======  =============
One round (lp4)                                             +0.518    +0.085  9 slew, 2 cap
Two rounds (lp5)                                            -0.415    +0.083  8 slew, 1 cap
One round, the middle row's gaps barred to new cells        +0.227    +0.086  7 slew
Three rounds, the later ones for slew and load only         -0.702    +0.084  4 slew
One round, the route stage's track reserve in the ECO       +0.518    +0.085  9 slew, 2 cap
One round, every signal net routed again after it           +0.600    +0.087  none
==========================================================  ========  ======  =============

The ECO routes globally only the nets that a round touched, around all
others, and in the full gap they could only go round the window. Routed
again with every signal net, as in the routing stage, the same round's
cells routed without a violation. The revision's settings therefore route
every signal net again after each ECO round (``eco_reroute_all``), which
the released revisions leave off.

Run lp6 and the whole run lpwhole1
----------------------------------

With every signal net routed again after its round, the ECO left +0.600 ns
of setup and +0.087 ns of hold in the flow's own timing, no pin over its
limits, no router or antenna violation and a skew of 0.554 ns at ss (0.262
at tt, 0.171 at ff). The whole sign-off run ``lpwhole1``
(``signoff run signoff/hawaiite_fex_lowpower.toml --record -j 8``, 27
minutes, part of it beside CI) gave::

    SIGNOFF PASS hawaiite_fex_lowpower: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... synth_cells=50930 ... power_mw=98.605 period_ns=12.5 setup_slack_ns=0.60261 hold_slack_ns=0.086647

Its figures at the points that the plan named:

- Setup at ss +0.603 ns, from ``u_separator.template_word1[7]`` to
  ``multiplier_sum_low[19]``, and the flow had read +0.600 ns. Hold at ff
  +0.087 ns, inside a hit finder.
- The gate enables at ss: the worst is a front gate's enable from the reset
  synchronizer at +1.423 ns, and the worst of an inferred gate +1.649 ns
  (the separator's queue entries, decoded from ``queue_count``). Of 354
  enables timed at ``GATE`` pins none is near the goal. Hold at ff on the
  gate pins is +0.183 ns at least, at a window's read-port gate.
- The histogram loop at ss, from ``dout0`` to ``din0`` of channel 2's
  histogram RAM, has +1.597 ns.
- Static IR drop 0.38% on both rails, ``frozen`` passes on pins, pin order
  and outline, and equiv and rtl prove the netlist with its inferred gates.
- Mutants: 29 of 30 caught over all and 19 of 20 in the control units, one
  more in each proved equivalent. The survivors are those of the earlier
  revisions, the separator's step bound and its drop term.

The workload's power by unit, from the metal revision's run ``mwhole2``
and this one (``scripts/power_by_unit.py``, mW at tt, the channels' units
summed over the four channels):

============================  ==========  ==========  ==========  ==========  ==========  ==========
Unit                          Sequential  Clock tree  Combin.     Sequential  Clock tree  Combin.
                              (metal)     (metal)     (metal)     (rev. 4)    (rev. 4)    (rev. 4)
============================  ==========  ==========  ==========  ==========  ==========  ==========
Baselines                     1.841       0.818       1.414       1.819       0.976       1.231
Restorers                     5.289       2.308       0.619       5.033       2.679       0.623
Pole-zero filters             1.886       1.022       1.413       1.885       1.101       1.403
FIRs                          2.968       1.564       1.564       2.942       1.776       1.540
Hit finders                   8.377       4.768       4.430       5.488       4.690       4.167
Histograms                    0.994       0.901       0.577       0.238       0.732       0.428
Window writers and RAM ports  0.170       0.950       2.263       0.165       0.770       1.803
Separator                     10.309      6.276       4.088       1.811       3.046       3.298
Hit merge                     7.275       3.701       1.757       0.794       1.434       1.477
Register bank                 0.446       0.781       0.101       0.446       0.805       0.126
Ring node, timebase, rest     0.563       0.701       0.283       0.427       0.630       0.234
Standard cells                40.120      23.788      18.508      21.051      18.640      16.331
============================  ==========  ==========  ==========  ==========  ==========  ==========

And by SRAM port, the Liberty's power summed over the macros of each kind:

==================  ============  ============  ============  ============
SRAMs               Port 0        Port 1        Port 0        Port 1
                    (metal)       (metal)       (rev. 4)      (rev. 4)
==================  ============  ============  ============  ============
Histograms (4)      8.855         8.836         2.226         0.000
Windows (4)         6.136         6.145         3.068         0.450
Template            1.541         1.541         0.360         0.361
==================  ============  ============  ============  ============

In total the standard cells fell from 82.416 to 56.021 mW and the SRAMs'
Liberty power from 33.175 to 6.584 mW, and with the 36 mW taken for the
nine SRAMs the workload's power fell from 151.591 to 98.605 mW. The
separator and the hit merge, whose registers load rarely, gave most of the
standard cells' saving, and the histograms' unused second ports most of
the SRAMs'. The units without groups (baselines, filters, restorers'
delay lines) stayed as they were, and their share of the clock tree grew a
little with the deeper tree. Our own power run on the same layout read
55.950 mW of standard cells in the workload and 3.442 mW in idle, a ratio
of 6.15% against the limit of 15%.

The picture ``doc/images/lowpower_small.png`` (``make lowpower-picture``)
shows the routed layout with its clock gates marked.

What was not checked: the SRAM savings rest on the kit's Liberty, which
charges a deselected edge like an access, and the figures leave out
glitches, because the activity comes from a run without cell delays.
