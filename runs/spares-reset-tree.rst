Spare cells and the core reset tree (runs reset-tree1 to reset-tree3)
======================================================================

These runs put spare cells into both revisions and replaced the core
reset's distribution, which the optimizer had built, by a planned tree.
Each was judged on the final revision, whose worst setup path in run rwhole1
was the reset's release into a clock gate's enable (+5.6 ps). The base
revision then followed with the same flow. All figures in this record are
the layout flow's own, from ``make final`` and ``make restorer-final`` on
8 threads, unless they name a sign-off run.

What went in
------------

- 60 groups of 12 spare cells, placed and fixed in the floorplan stage by
  ``flow/spares.tcl`` (specification, section Spare cells). The first
  placement failed the placer's check of the tie cells' padding 120 times,
  because each group's ``conb_1`` abutted its inverters. The tie cell now
  stands one site from each. The scan stitch and the chain check pass over
  the spare flops.
- The reset tree of ``flow/reset_tree.tcl``, built after the timing-driven
  placement (specification, section Reset distribution). Its first form
  went down the repeaters and built a small tree on each of the 255 nets it
  found behind them, because the placer's timing-driven pass had already
  buffered the release. Those 255 trees held 255 buffers and put the
  north-west pocket at 55.4%, over the limit. It now takes the 263
  repeaters out and builds one
  tree: 3,258 reset pins under 147 buffers (128 leaves, 16, 2 and a root)
  and 19 logic pins under 8.

reset-tree1: tree fixed against the optimizer
---------------------------------------------

The tree's buffers and nets were marked so that no repair could touch them.
Setup improved at once, but the tree's long wires broke the 0.75 ns slew
limit, and the repairs could not mend them::

    after the round: worst setup slack ss 0.502 ns, total 0.000 ns
    after the round: pins over their limits: slew 178, capacitance 0, fanout 0

    reset_tree_4_100010109/A                0.75    1.27   -0.52 (VIOLATED)
    reset_tree_1_110118/X                   0.75    1.09   -0.34 (VIOLATED)
    u_separator.step[1]$_DFF_PP1_/SET_B     0.75    1.06   -0.31 (VIOLATED)

Each upper buffer drives eight others spread over half of the die, several
hundred micrometres of wire, and a ``buf_16`` cannot drive that within the
limit at ss. Rather than splitting those wires by hand, we let the
optimizer add repeaters to them and size the buffers. It keeps the topology,
because no path through the tree is short of slack.

reset-tree2: tree's wires left to repair
----------------------------------------

With the marks removed the slews were mended, and the reset was no longer
among the worst paths. Setup was short of the new goal of +0.20 ns,
however::

    after the round: worst setup slack ss 0.114 ns, total 0.000 ns
    after the round: pins over their limits: slew 0, capacitance 0, fanout 0

    Startpoint: u_ch2.u_hit_finder.step[4]$_DFF_PP0_
    Endpoint: u_ch2.u_hit_finder.product[24]$_DFFE_PP_
                                4.833    4.833   clock network delay (propagated)
                                4.361   16.861   clock network delay (propagated)
                                         0.114   slack (MET)

This is a multiplier of the hit finder, whose launch clock arrives 0.47 ns
after its capture clock. The flow repaired setup only to +0.05 ns after the
clock tree and to 0 ns in the ECO round, which ran only for a negative
slack, so a margin that a seed or a metal-only change can take was never
aimed at.

reset-tree3: setup repaired to the goal
---------------------------------------

Setup repair after the clock tree now works to +0.30 ns, and the ECO round
runs whenever routed setup is below +0.25 ns and repairs to that margin.
Both sit above the goal because sign-off extracts again and a metal-only
change reroutes nets. The round's hold repair then left two pins over the
slew limit (a hold buffer driving a long wire), so the round repairs slew
and load once more after hold::

    final: worst setup slack ss 0.529 ns, total 0.000 ns
    final: worst hold slack ff 0.101 ns, total 0.000 ns
    final: pins over their limits: slew 0, capacitance 0, fanout 0

The base revision, laid out with the same flow, ended at +1.230 ns setup
and +0.112 ns hold in the flow's timing, still without its tree, as the next
section shows.

=====================================  ===========  ===========  ===========  ===========
Final revision, flow's own figures     release 1.0  reset-tree1  reset-tree2  reset-tree3
=====================================  ===========  ===========  ===========  ===========
Utilization placed / routed (%)        46.47/52.87  46.91/52.91  46.92/52.66  46.92/52.97
Largest region density (%)             54.2         54.7         54.7         54.7
Setup at ss after the ECO round (ns)   +0.007       +0.502       +0.114       +0.529
Hold at ff after the ECO round (ns)    +0.103       +0.113       +0.104       +0.101
Pins over the slew limit               0            178          0            0
=====================================  ===========  ===========  ===========  ===========

The layout picture below marks the spare groups and the reset tree's
buffers on the final revision (``make restorer-spares-picture``). The groups
stand on their grid through the streets and pockets, and the tree's buffers
gather in the west, where most reset pins are.

.. image:: ../doc/images/spares_small.png
   :alt: final revision with the 60 spare groups and the reset tree's buffers marked

The base without its tree (reset-tree4)
---------------------------------------

Reading the placement logs after run whole5 showed that the base had no
reset tree::

    reset_tree: 0 repeaters removed
    reset_tree: 0 reset pins under 0 buffers, 1 logic pins under 1

In the base, synthesis chose an inverting mux (``mux2i_1``, output ``Y``)
for the test-mode mux, and the script looked for the output ``X`` of a
plain one. It took a repair buffer on the second stage's output for the mux
and buffered that buffer's single load. The script now finds the mux by its
select pin, follows the polarity of an inverting mux, and stops when it
finds no reset pin. The final revision's layout came out byte-identical.
The base now has its tree, 2,046 reset pins under 73 buffers and 19 logic
pins under 10, and ends at +0.415 ns setup and +0.113 ns hold in the flow's
timing. Run whole5 thus signed off the base with the optimizer's reset
distribution, and run whole6 signs off the base with its tree.

Sign-off runs whole5, whole6 and rwhole2
----------------------------------------

Both revisions were signed off again with ``--record``. Runs rwhole2 and
whole5 ran side by side (ten and eight jobs) on the layouts built from the
flow of commit ``2a5d2c4``, and whole6 on the base rebuilt from the flow of
commit ``dc30e1e`` (the final revision's layout did not change)::

    signoff run signoff/hawaiite_fex_restorer.toml -j 10 --record --out build/signoff/rwhole2
    signoff run signoff/hawaiite_fex.toml -j 8 --record --out build/signoff/whole5
    signoff run signoff/hawaiite_fex.toml -j 10 --record --out build/signoff/whole6

Verdicts, 28, 24 and 24 minutes::

    SIGNOFF PASS hawaiite_fex: 29 passed; not applicable: frozen, rebuilt, levels, faults, record  (whole5)
    SIGNOFF PASS hawaiite_fex: 29 passed; not applicable: frozen, rebuilt, levels, faults, record  (whole6)
    SIGNOFF PASS hawaiite_fex_restorer: 30 passed; not applicable: rebuilt, levels, faults, record

Worst paths from the reports, func mode::

    whole5   setup ss     +1.3000 ns  u_ch2.u_histogram.done to u_regs.response_read_data[8]
    whole5   hold ff      +0.0874 ns  u_hit_merge.sep_entry[207] to u_separator.timing1_marks[4]
    whole5   recovery ss  +4.0184 ns  u_core_reset_sync.reset_stage2 to u_ch0.revolution_index[2]
    whole5   removal ff   +0.2141 ns  u_core_reset_sync.reset_stage2 to u_ch1.u_polezero.a_negative[0]
    whole6   setup ss     +0.5207 ns  u_separator.queue_count[0] to u_separator.product1_amplitude[1]
    whole6   hold ff      +0.0942 ns  u_separator.window_address[6] to u_ch0.u_window_ram.u_sram
    whole6   recovery ss  +4.0162 ns  u_core_reset_sync.reset_stage2 to u_ch3.u_histogram.write_pointer[0]
    whole6   removal ff   +0.3845 ns  u_core_reset_sync.reset_stage2 to u_regs.gen_channel[3].hit_count[14]
    rwhole2  setup ss     +0.8372 ns  u_ch3.u_baseline.rising to u_ch3.u_baseline.raised[18]
    rwhole2  hold ff      +0.0928 ns  u_ch3.u_fir.taps[1][4] to u_ch1.u_fir.sum_rows[2][6]
    rwhole2  recovery ss  +3.9406 ns  u_core_reset_sync.reset_stage2 to u_timebase.rev_count[24]
    rwhole2  removal ff   +0.1695 ns  u_core_reset_sync.reset_stage2 to u_ch3.u_window_writer.window_index[3]
    goals    setup_slack_ns 1.3 (whole5), 0.52068 (whole6) and 0.83723 (rwhole2), at least 0.2

==========================  ===============  ===============  ===============  ===============  ===============
Figure                      whole4 (base)    whole5 (base)    whole6 (base)    rwhole1 (final)  rwhole2 (final)
==========================  ===============  ===============  ===============  ===============  ===============
Setup, func, ss (ns)        +0.591           +1.300           +0.521           +0.006           +0.837
Recovery, func, ss (ns)     +3.274           +4.018           +4.016           +0.119           +3.941
Removal, func, ff (ns)      +0.102           +0.214           +0.385           +0.199           +0.170
Hold, func, ff (ns)         +0.031           +0.087           +0.094           +0.096           +0.093
Setup, shift, ss (ns)       +4.192           +4.158           +4.194           +4.276           +4.399
IR drop VPWR / VGND         0.61% / 0.56%    0.63% / 0.58%    0.62% / 0.57%    0.59% / 0.57%    0.59% / 0.57%
Workload power at tt (mW)   143.5            143.8            143.5            151.3            151.6
Cell area (um2)             790,636          794,168          789,943          852,683          853,660
Antenna nets, DRC markers   0, 0             0, 0             0, 0             0, 0             0, 0
Coverage lines / branches   99.2% / 96.7%    99.2% / 96.7%    99.2% / 96.7%    99.1% / 96.2%    99.1% / 96.2%
Mutants, all / control      28/30, 19/20     28/30, 19/20     28/30, 19/20     28/30, 19/20     28/30, 19/20
==========================  ===============  ===============  ===============  ===============  ===============

The whole4 and rwhole1 columns are read from the reports of the release 1.0
runs, whose layouts are byte-identical to theirs. The removal figure of
whole4 is that of the ring's reset, which was then the worst. The other
removal and recovery figures are the core reset's.

Neither the spare cells nor the reset tree lies on the worst hold path of
any of these runs. The base's worst hold was an input, ``adc_ch1_data[12]``
into its sample register (31 ps in whole4). After the layout was placed and
repaired again, every path from the sample inputs holds more than the new
worst path, 94 ps in whole6, which runs from the separator into a window
RAM. The reset tree's own hold check, removal, keeps 0.17 ns or more.

The base's setup slack fell from +1.300 ns in whole5, without its tree, to
+0.521 ns in whole6, on a path of the separator. The tree and its branch
changed the placement around them, and the path is no reset path. It keeps
more than twice the goal of +0.20 ns.

The own checks passed on the layouts of whole6 and rwhole2:

=================================  ===================  ===================
Own check                          Base                 Final revision
=================================  ===================  ===================
Scan shift                         8 chains, 1479 to    8 chains, 1630 to
                                   1480 flops           1631 flops
Clock skew clk, ss / tt / ff (ns)  0.488/0.268/0.152    0.378/0.183/0.106
Idle ratio (standard cells)        4.63% (3.437 of      4.52% (3.717 of
                                   74.248 mW)           82.238 mW)
Utilization routed                 49.22%               53.06%
Four-state, RTL and routed         400 passed, 0        400 passed, 0
netlist                            failed, each         failed, each
=================================  ===================  ===================

The idle ratio of the base was 4.40% on the release 1.0 layout (in the
layout tool), 5.18% on the layout of whole5 and 4.63% on that of whole6.
The spare cells and the reset tree do not toggle in idle. The idle clock
tree does: on the layout of whole5, 108 nets of the ungated trunk toggled
against 44 on release 1.0's, and the idle clock power rose from 2.25 to
2.83 mW, and on whole6's it is 2.41 mW. The tree builder builds a different
trunk over each placement. We did not trace it further, because the ratio
stays far below the limit of 15%.

Not run: ``signoff run --only equiv,rtl`` on a placed database with the
spares, before routing. Routing took about three minutes here, so both
checks ran first in the whole runs on the routed layouts, where they passed.
Our own equivalence check proved both placed netlists, spares included,
equal to their RTL (``make equiv`` and ``make restorer-equiv`` on
``placed.v``, as CI runs them).
