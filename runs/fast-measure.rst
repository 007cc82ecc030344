Revision 4 at 10.0 ns: the measurement before any change
========================================================

Before any RTL change for the speed grade we wanted to know which paths
revision 4 misses with the core clock at 10.0 ns. Revision 4's RTL, unchanged,
was synthesized at 10.0 ns with revision 4's synthesis settings and placed in
the base floorplan with the speed grade's first layout settings, which were
revision 4's (OpenROAD extraction, the trunk-only clock rule, every signal net
routed again after an ECO round). Every figure below comes from these runs.

What was run
------------

- ``make fast-measure-place``: synthesis of revision 4's RTL (the copy in
  ``build/hawaiite_fex_lowpower/src``) with ``constraints/func_gating_fast.sdc``
  and revision 4's clock-gate options, then the frozen floorplan and the
  placement, into ``build/fast_measure``.
- ``make fast-measure-cts`` and ``fast-measure-groute``: the tree stage and the
  placement's global-route judgement on that placement.
- ``flow/endpoints.tcl`` on the placed and the tree's databases, 400 paths a
  path group, sorted by slack, with the worst path to each loop's endpoints,
  and ``scripts/endpoint_table.py`` for the tables below (``make
  fast-measure-endpoint-table`` makes them again).

The placement's timing has ideal clocks, as the placement stage reads it.
The tree stage's table was taken from the first tree, built with revision 4's
tree settings; the tree settings changed after it (see the layout record), and
``make fast-measure-endpoint-table`` now builds the tree with them.

Synthesis
---------

==========================  ================  ================
Figure                      revision 4, 12.5  revision 4, 10.0
==========================  ================  ================
cells                       50,939            54,694
registers                   13,047            13,047
clock gates                 358               358
buffers                     289               457
==========================  ================  ================

At 10.0 ns synthesis builds the tracker's 20-bit update as a carry-lookahead
chain after one full adder (about 8 levels of AOI and OAI cells from the
adder to ``raised``), not as a ripple chain, and the pole-zero loop keeps its
carry-save tree with one carry-propagate adder. So no loop is left with a
ripple chain for the RTL to replace.

Placement: the worst 200 endpoints
----------------------------------

Placed in the base floorplan at 43.51% utilization; worst setup +0.893 ns
(total 0), worst hold at ff +0.066 ns.

::

    Worst 200 setup endpoints at ss: +0.893 to +1.192 ns

    ==================  =========  ========  =================================
    unit (endpoint)     endpoints  worst ns  classes
    ==================  =========  ========  =================================
    channel hit_finder  67         +0.893    fixed span 66, feed-forward 1
    channel polezero    69         +0.906    one-cycle loop 62, fixed span 7
    separator           30         +0.961    feed-forward 29, one-cycle loop 1
    channel baseline    21         +1.010    one-cycle loop 21
    channel restorer    9          +1.044    one-cycle loop 9
    channel fir         4          +1.107    fixed span 4
    ==================  =========  ========  =================================

    ==============  =========  ========
    class           endpoints  worst ns
    ==============  =========  ========
    one-cycle loop  93         +1.010
    fixed span      77         +0.893
    feed-forward    30         +0.961
    gate enable     0          -
    port            0          -
    SRAM arc        0          -
    crossing        0          -
    ==============  =========  ========

    ===============  =============  ========  =========================================  ==============================================
    loop             endpoint pins  worst ns  startpoint                                 endpoint
    ===============  =============  ========  =========================================  ==============================================
    tracker_raised   80             +1.051    u_ch0.u_baseline.rising$_DFF_PP0_/Q        u_ch0.u_baseline.raised[17]$_DFF_PP0_/D
    tracker_lowered  80             +1.010    u_ch3.u_baseline.rising$_DFF_PP0_/Q        u_ch3.u_baseline.lowered[17]$_DFF_PP0_/D
    polezero         72             +1.047    u_ch2.u_polezero.corrected[0]$_DFF_PP0_/Q  u_ch2.u_polezero.corrected[3]$_DFF_PP0_/D
    average          96             +1.044    u_ch3.u_restorer.average[17]$_DFF_PP0_/Q   u_ch3.u_restorer.average[22]$_DFF_PP0_/D
    holdoff          44             +1.136    u_ch2.u_hit_finder.hit_found$_DFF_PP0_/Q   u_ch2.u_restorer.holdoff_count[10]$_DFF_PP0_/D
    histogram        128            +1.310    u_ch0.u_hist_ram.u_sram/dout0[0]           u_ch0.u_hist_ram.u_sram/din0[31]
    ===============  =============  ========  =========================================  ==============================================

    ========  =====  ==========  ========
    slack ns  class  startpoint  endpoint
    ========  =====  ==========  ========
    ========  =====  ==========  ========

Placed density of each region, the north-west pocket first: north-west
pocket 49.1%, street 1 48.9%, west strip 49.8%, street 2 46.1%, south-west
pocket 48.9%, template strip 20.6%. Revision 4's own placement at 12.5 ns had
49.1, 46.1, 48.1, 46.3, 49.3 and 27.2%. Every region is below 55%.

The tree stage
--------------

With revision 4's tree settings the tree stage ended at +0.469 ns setup and
+0.100 ns hold at ff, no pin over a limit. With propagated clocks the
channels' front-gate enables come first, as the plan expected, but with
+0.469 ns rather than the -1.1 ns that the plan estimated:

::

    Worst 200 setup endpoints at ss: +0.469 to +0.773 ns

    ==================  =========  ========  ===============================
    unit (endpoint)     endpoints  worst ns  classes
    ==================  =========  ========  ===============================
    channel front_gate  2          +0.469    gate enable 2
    channel fir         18         +0.511    fixed span 18
    channel hit_finder  72         +0.536    fixed span 69, feed-forward 3
    separator           39         +0.553    feed-forward 39
    channel polezero    31         +0.583    one-cycle loop 27, fixed span 4
    channel baseline    14         +0.587    one-cycle loop 14
    channel restorer    20         +0.592    one-cycle loop 20
    regs                2          +0.698    feed-forward 2
    channel hist_ram    2          +0.726    one-cycle loop 2
    ==================  =========  ========  ===============================

    ==============  =========  ========
    class           endpoints  worst ns
    ==============  =========  ========
    one-cycle loop  63         +0.583
    fixed span      91         +0.511
    feed-forward    44         +0.546
    gate enable     2          +0.469
    port            0          -
    SRAM arc        0          -
    crossing        0          -
    ==============  =========  ========

    ===============  =============  ========  =============================================  ==============================================
    loop             endpoint pins  worst ns  startpoint                                     endpoint
    ===============  =============  ========  =============================================  ==============================================
    tracker_raised   80             +0.607    u_ch3.u_baseline.shift_fine[0][2]$_DFF_PP0_/Q  u_ch3.u_baseline.raised[17]$_DFF_PP0_/D
    tracker_lowered  80             +0.611    u_ch3.u_baseline.rising$_DFF_PP0_/Q            u_ch3.u_baseline.lowered[17]$_DFF_PP0_/D
    polezero         72             +0.583    u_ch3.u_polezero.a_negative[0]$_DFF_PP0_/Q     u_ch3.u_polezero.corrected[13]$_DFF_PP0_/D
    average          96             +0.592    u_ch0.u_restorer.average[9]$_DFF_PP0_/Q        u_ch0.u_restorer.average[22]$_DFF_PP0_/D
    holdoff          44             +0.647    u_ch3.u_hit_finder.hit_found$_DFF_PP0_/Q       u_ch3.u_restorer.holdoff_count[10]$_DFF_PP0_/D
    histogram        128            +0.726    u_ch0.u_hist_ram.u_sram/dout0[0]               u_ch0.u_hist_ram.u_sram/din0[22]
    front_gates      4              +0.469    u_core_reset_sync.reset_stage2$_DFF_PN0_/Q     u_ch0.u_front_gate.u_cell/GATE
    ===============  =============  ========  =============================================  ==============================================

    ========  =====  ==========  ========
    slack ns  class  startpoint  endpoint
    ========  =====  ==========  ========
    ========  =====  ==========  ========

The front gate's enable leaves the reset synchronizer's second stage at
5.92 ns, runs through the test-mode multiplexer and 14 buffers of the core's
reset tree, and meets the gate's clock, which arrives at 2.09 ns.

The placement's global-route judgement gave 1,148 tracks of overflow on 869
gcell edges (revision 4 at 12.5 ns: 2,855 on 1,548), setup +0.297 ns with
ideal clocks and hold +0.066 ns.

What it decided
---------------

- No one-cycle loop, fixed span or gate enable misses at placement or at the
  tree: the loops keep +0.58 to +0.65 ns after the tree and +1.0 to +1.3 ns
  at placement, the histogram's half-cycle read-increment-write +0.73 ns
  after the tree, the front gates +0.47 ns. Synthesis at the target clock
  closed what the plan expected to restructure.
- So the speed grade starts with no RTL change but ``ID``: no prefix adder,
  no histogram read register (and so no ring-grant rule), no enable copies
  and no pipeline register. Each of those stays a fallback if the routed
  layout misses the +0.20 ns goal on its path class.
- What the tree stage showed instead is the clock: 358 gates, nested two deep,
  with insertion delays of 4.7 to 5.0 ns at ss, half the period. The skew
  bound of 0.50 ns is the open risk, and the layout work starts there.
