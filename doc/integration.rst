Integration
===========

hawaiite-fex reaches the chip as a flat hard block in sky130hd, 2397.40 x
1598.48 um, with its nine SRAMs and both of its clock trees inside. It runs on
two asynchronous clocks, the 80 MHz core clock ``clk`` and the 20 MHz register
ring clock ``ring_clk``, and takes an asynchronous revolution marker. Its 163
signal pins lie on met2 and met3 on the west, east and south edges, and its
supply enters at the ends of its met5 straps on the west and east edges. What
the ports and registers do is in the interface document, and the processing
is in the specification.

``make final views`` writes the hand-off views of the base revision to
``build/hawaiite_fex/handoff``, ``make restorer-final restorer-views``
those of the final revision to ``build/hawaiite_fex_restorer/handoff``, and
``make metal-final metal-views`` those of the metal revision to
``build/hawaiite_fex_restorer_metal/handoff``, with the same file names.
The figures in this note are those of the layouts that ``make`` builds
from commit ``9120aaf`` on (flow of commit ``354e06c``), which whole runs
with ``--record`` signed off, and of the views and own checks built from
them, unless a line names another source.

=====================  =================================================
View                   File
=====================  =================================================
Abstract               ``hawaiite_fex.lef``
Timing models          ``hawaiite_fex_ss.lib``, ``_tt.lib``, ``_ff.lib``
Parasitics             ``hawaiite_fex_ss.spef``, ``_tt.spef``, ``_ff.spef``
Netlist                ``hawaiite_fex.v``
Constraints            ``hawaiite_fex.sdc``, with the sources in ``sdc/``
Layout                 ``build/hawaiite_fex/final/final.gds``
=====================  =================================================

The corners are ss (ss_100C_1v60), tt (tt_025C_1v80) and ff (ff_n40C_1v95).

Outline and pins
----------------

=====  =====================  ====================
Area   Size (um)              Lower-left corner
=====  =====================  ====================
Die    2397.40 x 1598.48      (0, 0)
Core   2377.28 x 1577.60      (10.12, 10.88)
=====  =====================  ====================

The core therefore stands 10.12 um in from the west edge, 10.88 um from the
south edge and 10.00 um from the east and north edges. The SRAMs stand flush
with the core's north, east and south edges, and the routes that tie off
their second ports run in this margin, next to the short routes from the
pins into the core. The margin is part of the block.

The pins sit on the die edge in three groups. The place of each pin is
listed in the generated pin table (Pins, written by ``make pins`` from the
routed layout).

=====  ====  =====  =========================================================
Edge   Pins  Layer  Ports
=====  ====  =====  =========================================================
West   56    met3   ``adc_ch0_data`` to ``adc_ch3_data``, channel 0 at the
                    north end, each bus from bit 13 down, 44.5 to 1554.8 um
East   66    met3   ``hit_ready``, ``hit_valid`` and ``hit_data[63:33]`` at
                    1003.3 to 1141.4 um, ``hit_data[32:0]`` at 458.0 to
                    547.1 um
South  41    met2   ring, clocks, resets, marker, test and scan, from
                    ``ring_rst_n`` at 41.6 um to ``clk`` at 974.5 um
=====  ====  =====  =========================================================

The met3 pins are 0.80 x 0.30 um and the met2 pins 0.14 x 0.49 um. The two
groups on the east edge sit at the east ends of the two streets between the
SRAM rows.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Inside the outline, signals are routed on met1 to met4 (clocks on met3 and
met4). The grid has met1 rails, met4 straps over the logic and met5 straps
across the whole die. On met5 the block has only the straps and a short
VGND piece over the template RAM.

The abstract obstructs li1 to met4 over the whole outline, and on met5 it
holds exactly these shapes, as the pins ``VPWR`` (USE POWER) and ``VGND``
(USE GROUND). The chip's router therefore sees the straps as supply metal
and may route on met5 between them. Because the straps run from the west
edge to the east edge, the free met5 lies in bands along the block, and a
chip can cross it on met5 from west to east but not from north to south.
The signal pins are those described above.

The bands of each revision's abstract are listed below in um, as the
abstract's session prints them (``make views`` and the ``restorer-``,
``metal-``, ``lowpower-`` and ``fast-`` targets of that name). Pitch and
gap are measured between neighbouring straps, which alternate between VGND
and VPWR. The south band runs from the south edge to the first strap
(VGND) and the north band from the last strap (VPWR) to the north edge.
The VGND piece lies inside the gap between the last VGND strap and the last
VPWR strap, and over its length it splits that gap into the two gaps under
and over it.

==========  ===========  =====  =====  ==========  ==========  ==================  ==================  ===========  ==========
Revision    Strap width  Pitch  Gap    South band  North band  VGND piece (x)      VGND piece (y)      Under piece  Over piece
==========  ===========  =====  =====  ==========  ==========  ==================  ==================  ===========  ==========
Base        3.20         50.00  46.80  34.28       11.00       1134.32 to 1735.92  1574.30 to 1577.50  36.82        6.78
Final       3.20         50.00  46.80  34.28       11.00       1134.32 to 1735.92  1574.30 to 1577.50  36.82        6.78
Metal       3.20         50.00  46.80  34.28       11.00       1134.32 to 1735.92  1574.30 to 1577.50  36.82        6.78
Low-power   3.20         50.00  46.80  34.28       11.00       1134.32 to 1735.92  1574.30 to 1577.50  36.82        6.78
Revision 5  3.20         50.00  46.80  34.28       11.00       1134.32 to 1735.92  1574.30 to 1577.50  36.82        6.78
==========  ===========  =====  =====  ==========  ==========  ==================  ==================  ===========  ==========

The derivative's grid has 31 straps of 3.2 um, 50 um apart, with bands of
39.72 um at the south edge and 41.96 um at the north edge. Over its template
RAM it has two pieces, from x = 1334.32 to 1985.92 um: VPWR at y = 1560.7 to
1563.9 um and VGND at 1567.5 to 1570.7 um. They leave 17.78 um under the
VPWR piece, 3.6 um between the pieces and 14.18 um to the north edge.

A chip that routes over the block on met5 must check the following on its
own layout, with the block's GDS in place of the abstract:

- Spacing. Its met5 keeps the kit's met5 spacing of 1.6 um to every strap
  and to the VGND piece. With the minimum width of 1.6 um, the gap over the
  piece takes one wire at most.
- DRC and LVS of the whole chip, which must find no short between its wires
  and the block's met5.
- Supply. The chip's grid joins every strap end on the west and east edges
  (Power below), and LVS finds the block's ``VPWR`` and ``VGND`` on the
  chip's own supply nets. The VGND piece is fed through the block's grid
  and needs no connection of its own.
- Coupling. The timing models and parasitics were extracted with nothing
  over met4 but the block's own straps. A chip wire over the block couples
  to the block's met4 wires, clocks included, so the chip's timing must
  allow for it, for example by extracting the block's layout under its
  wires.

``make check-abstract`` reads the base revision's abstract back and
compares it with the routed DEF and GDS: the outline, li1 to met4 closed,
every met5 shape of each supply net in that net's pin, any other met5
obstructed, and the signal pins as routed. ``make restorer-check-abstract``
and the ``metal-``, ``lowpower-`` and ``fast-`` targets of the same name do
the same for the other revisions. ``make check-abstract-negative`` gives it
the abstract without the VGND piece, and it must fail on ``VGND`` alone.

Clocks and resets
-----------------

``clk`` drives everything but the ring node, and ``ring_clk`` drives the
ring node. The two are asynchronous to each other. Each crossing between
them goes through a two-flop synchronizer inside the block, and the chip
need not relate the clocks. Each clock has a separate tree, balanced over
registers, latches and SRAM clock pins. The skew measured by our check is
within the specification's 0.625 ns in the final and metal revisions. In the base
revision it is 0.694 ns at ss, between two SRAM clock pins, an open item;
sign-off's setup and hold, which include it, pass.

=========  ==================  ==================  ==================
Clock      Base (ss/tt/ff)     Final (ss/tt/ff)    Metal (ss/tt/ff)
=========  ==================  ==================  ==================
clk        0.694/0.370/0.218   0.483/0.212/0.123   0.372/0.216/0.124
ring_clk   0.045/0.027/0.019   0.062/0.041/0.033   0.162/0.097/0.059
=========  ==================  ==================  ==================

These come from ``make clock-skew``, ``make restorer-clock-skew`` and
``make metal-clock-skew``.

In the low-power revision ``clk`` also passes through 342 more clock gates,
324 in front of register groups and 18 in front of the SRAM ports
(specification, section Low-power revision). A group gate takes the gated
clock of its unit, or the free clock for the channels' revolution index and
the timebase's marker count. Each SRAM port gate takes the free clock inside
its wrapper, so every macro clock pin now stands behind a gate.
The tree balances the registers and SRAM clock pins behind these gates
against the ungated leaves, within the same 0.625 ns. The histogram's update
needs this balance most. Its read data arrives after the falling edge of the
port's clock, and the count plus one must reach the macro's write-data pins
in the half cycle that follows, so a port clock that stands apart from the
histogram's registers takes time from that half cycle. Port 1 of each
histogram RAM has its select tied inactive, so its gate stays closed outside
shift mode and that clock pin sees no edge. The skew of ``clk`` is 0.778,
0.417 and 0.273 ns at ss, tt and ff (``make lowpower-clock-skew``), over the
bound at ss, an open item; sign-off's setup and hold, which include it,
pass. The histogram loop's slack has not been measured on this layout.

Both resets are active low and asserted asynchronously. Each is released
through a synchronizer in its own domain, and a domain leaves reset at the
second rising edge of its clock after the pin rises. Its ports accept
transfers from the next edge on. The core's side of the handshake between
the two domains has no reset. Its flops start unknown and settle within
three ``clk`` cycles while the ring is held in reset, because the request
from the ring is then low. At power-up:

1. Start both clocks, with ``rst_n`` and ``ring_rst_n`` low and
   ``test_mode`` and ``scan_en`` low.
2. Keep ``ring_rst_n`` low for at least three ``clk`` cycles.
3. Release the two resets, in either order.

The four-state check holds both resets for 40 ``ring_clk`` cycles and
releases them together. On the RTL and on the routed netlist of either
revision it found no control output unknown in the 400 cycles that
followed. Later, either reset can be
pulsed alone. A core reset keeps the SRAM contents, and the ring keeps
answering while the core is in reset (interface document, section Resets).

The revolution marker ``rev_marker`` is sampled by a synchronizer on ``clk``,
and a rising edge starts a revolution. Each high and each low phase must
last at least 14 ns, one core period plus the synchronizer's setup and hold,
or the marker may be missed (interface document, section Revolution marker).
The 100 MHz grade keeps the same 14 ns, so one marker serves both grades.

Register ring
~~~~~~~~~~~~~

The register ring is a daisy chain of nodes on ``ring_clk``. The chip joins
``ring_in_data`` and ``ring_in_frame`` to the outputs of the node upstream
and ``ring_out_data`` and ``ring_out_frame`` to the inputs of the node
downstream. A frame is eight bytes on eight consecutive cycles with the frame
signal high, and frames are separated by at least one idle cycle. The first
byte is a hop count. A node passes on a request whose count is not 0 with
the count lowered by one, and a byte captured at edge *e* leaves it from edge
*e* + 2. A node takes a request whose count is 0 and answers it with a
response frame, which the other nodes pass on unchanged. The ring master
keeps at most one request outstanding, and an access takes about 1.5 us from
the last request byte to the first response byte. The core's part is a few
core cycles: a register access is answered 5 core cycles after the request
reaches the block's synchronizer, 62.5 ns at 80 MHz and 50 ns at 100 MHz
(interface document, section Register ring).

For example, with two other nodes between the master and the block, the
master reads the ``ID`` register of the block (hop count 2, read, address
0x0000) with the frame ``02 00 00 00 00 00 00 00``. The block answers
``00 80 00 00 46 58 03 01``, which is ``DONE`` and ``ID`` = 0x4658_0301
(``FIR_TAPS`` 3, revision 1). Frames, outcomes and the register map are in
the interface document, section Register ring.

Timing
------

Port budgets
~~~~~~~~~~~~

Input and output delays are counted from the clock edge at the registers
inside the block, not at its clock pin. The constraints take as the reference
the register whose clock arrives nearest the mean arrival of that clock. An
input delay of 5.6 ns therefore gives the chip 5.6 ns from that edge for its
clock to output and wire, and the block keeps the rest of the period. This
holds when the chip's tree balances its registers against those of the
block, allowing for the insertion delay below.

Functional mode runs ``clk`` at 12.5 ns and ``ring_clk`` at 50 ns, with 0.375
ns of setup and 0.05 ns of hold uncertainty. ``test_mode`` and ``scan_en``
are held low.

=============================  ========  ===========  ===========
Ports                          Clock     Input (ns)   Output (ns)
=============================  ========  ===========  ===========
``adc_ch*_data``               clk       0.0 to 5.6
``hit_ready``                  clk       0.0 to 5.0
``hit_data``, ``hit_valid``    clk                    0.0 to 5.0
``ring_in_*``                  ring_clk  0.0 to 20.0
``ring_out_*``                 ring_clk               0.0 to 20.0
``scan_in``                    clk       0.0 to 5.0
``scan_out``                   clk                    0.0 to 5.0
``rst_n``, ``ring_rst_n``      none      at most 5.0
``rev_marker``                 none      at most 5.0
=============================  ========  ===========  ===========

The scan ports are timed in functional mode too, because the scan flops
check their scan input whatever ``scan_en`` holds. The resets and the marker
are asynchronous, so their paths to the first synchronizer stage are only
bounded, from the pin and without the clock's latency, and have no hold
check.

Shift mode runs both clocks at 50 ns from one tester edge, with
``test_mode`` and ``scan_en`` high and both resets held high. ``scan_in``
then has 0.0 to 20.0 ns and ``scan_out`` 0.0 to 20.0 ns against ``clk``, and
the functional ports keep their functional budgets.

In both modes each input is driven by a sky130_fd_sc_hd__buf_4, clocks,
resets and marker included, and each output drives 15 fF. These are the
drivers and loads of the sign-off configuration and its limits. Transitions
in the block are held to 0.75 ns.

Speed grade
~~~~~~~~~~~

Revision 5 runs ``clk`` at 10.0 ns (100 MHz) with the same uncertainties and
the same port budgets in ns, because the ADC's output delay and the board's
flight times do not shrink with the clock. ``ring_clk`` and scan shift stay
at 50 ns. The bound on a core-ring crossing, one core period, is 10.0 ns.
A board for the 100 MHz grade therefore has the same input and output
windows as one for 80 MHz, and the block keeps 2.5 ns less of each period.
Its timing models, made from its own layout (``make fast-views``), carry
these figures.

Its clock tree has longer insertion delays and more skew than the other
revisions', because the gates stand in two levels and the routed branches
came out unevenly slower than the tree was built for:

======  ================  ====================  ==========================
Corner  ``clk`` (ns)      skew of ``clk`` (ns)  ``ring_clk`` (ns)
======  ================  ====================  ==========================
ss      4.37 to 5.26      0.892                 2.27 to 2.38
tt      2.34 to 2.81      0.476                 1.21 to 1.25
ff      1.58 to 1.88      0.300                 0.85 to 0.87
======  ================  ====================  ==========================

The skew at ss is over the bound of 0.50 ns that the 100 MHz grade sets, an
open item. Sign-off's setup and hold, which include it, pass with +0.261
and +0.026 ns.

256-bin derivative
~~~~~~~~~~~~~~~~~~

The derivative is a block of its own, ``hawaiite_fex_h256``, so that a chip
can hold it beside ``hawaiite_fex`` without a name clash. It has the same
ports, clocks, budgets, drivers and loads as the 80 MHz revisions, its pins
keep their sides and their order on every edge, and its views carry its
name: ``hawaiite_fex_h256.lef``, ``hawaiite_fex_h256_ss.lib`` (and ``_tt``,
``_ff``), the SPEF of each corner, ``hawaiite_fex_h256.v`` and
``hawaiite_fex_h256.sdc``, written by ``make h256-final h256-views`` to
``build/hawaiite_fex_h256/handoff``. The layout is
``build/hawaiite_fex_h256/final/final.gds``.

Its outline is smaller than the others': a die of 2397.40 x 1584.88 um
with the core at (10.12, 16.32), 2377.28 x 1558.56 um. The pins stand at
new places computed from that outline, listed in ``doc/pins_h256.rst``
(``make pins-h256``): the 56 sample pins from 49.98 to 1541.22 um up the
west edge, the hit stream from 446.42 to 1144.10 um on the east edge and the
south pins from 46.69 to 1376.09 um. A chip that takes the derivative in
place of another revision must therefore route to these places. Its met5
grid and the two pieces over its template RAM are given under Routing over
the block. Its clock arrives at the registers from 4.53 to 5.34 ns at ss and
from 1.65 to 1.91 ns at ff (skew 0.809 and 0.260 ns, over the bound at ss,
an open item).

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip's clock tree must allow for the delay from each clock pin to the
block's sinks. The timing models carry it as the earliest and latest clock
tree paths. Our clock check gives the insertion delay of every sink for a
rising edge at the pin, without derates (``make clock-skew`` and its
``restorer-`` and ``metal-`` targets):

======  ==============  ==============  ==============  ==============  ==============  ==============
Corner  Base ``clk``    Base            Final ``clk``   Final           Metal ``clk``   Metal
                        ``ring_clk``                    ``ring_clk``                    ``ring_clk``
======  ==============  ==============  ==============  ==============  ==============  ==============
ss      3.92 to 4.62    2.47 to 2.51    4.35 to 4.83    2.09 to 2.15    4.36 to 4.73    1.90 to 2.06
tt      2.15 to 2.52    1.37 to 1.40    2.39 to 2.60    1.15 to 1.19    2.42 to 2.63    1.04 to 1.14
ff      1.42 to 1.64    0.91 to 0.93    1.57 to 1.69    0.76 to 0.79    1.61 to 1.73    0.69 to 0.75
======  ==============  ==============  ==============  ==============  ==============  ==============

All figures are in ns. The on-chip variation derates of the timing
analysis are not in them.

What the timing models contain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three Liberty models are extracted from the routed layout with its
parasitics and the functional constraints, made without the driving cell so
that no board driver is counted in their input arcs. They give the ports as
seen at the pins, with setup and hold at each input and clock to output at
each output against the clock pin, the clock tree paths above, pin
capacitances and the 0.75 ns transition limit. Because the internal tree
delays the capture, the sample inputs need a long hold and allow a negative
setup at the pin.

The tables below are printed by ``make pin-timing``, ``make
restorer-pin-timing`` and ``make metal-pin-timing`` from each revision's
three models.

===============================  ===============  ===============  ===============
Base, at the pins (ns)           ss               tt               ff
===============================  ===============  ===============  ===============
``adc_ch*_data`` setup / hold    -1.35 / 3.79     -0.76 / 2.09     -0.48 / 1.35
``hit_ready`` setup / hold       0.56 / 2.98      0.18 / 1.74      0.09 / 1.13
``ring_in_*`` setup / hold       0.72 / 1.58      0.35 / 0.95      0.22 / 0.59
``scan_in`` setup / hold         0.27 / 3.67      0.11 / 2.04      0.08 / 1.30
``hit_*`` clock to output        5.03 to 6.69     2.74 to 3.64     1.81 to 2.34
``ring_out_*`` clock to output   4.40 to 6.31     2.38 to 3.39     1.56 to 2.16
``scan_out`` clock to output     5.38 to 9.32     2.91 to 4.98     1.91 to 3.16
===============================  ===============  ===============  ===============

===============================  ===============  ===============  ===============
Final, at the pins (ns)          ss               tt               ff
===============================  ===============  ===============  ===============
``adc_ch*_data`` setup / hold    -1.57 / 4.00     -0.84 / 2.23     -0.55 / 1.45
``hit_ready`` setup / hold       0.38 / 3.22      0.13 / 1.85      0.08 / 1.20
``ring_in_*`` setup / hold       1.73 / 1.31      0.93 / 0.78      0.60 / 0.46
``scan_in`` setup / hold         -0.17 / 3.89     -0.15 / 2.15     -0.13 / 1.39
``hit_*`` clock to output        5.59 to 6.87     3.04 to 3.73     1.99 to 2.40
``ring_out_*`` clock to output   4.45 to 5.92     2.42 to 3.18     1.59 to 2.02
``scan_out`` clock to output     5.75 to 9.29     3.09 to 4.98     2.02 to 3.17
===============================  ===============  ===============  ===============

===============================  ===============  ===============  ===============
Metal, at the pins (ns)          ss               tt               ff
===============================  ===============  ===============  ===============
``adc_ch*_data`` setup / hold    -1.39 / 4.21     -0.84 / 2.35     -0.56 / 1.53
``hit_ready`` setup / hold       0.27 / 3.27      0.07 / 1.93      0.04 / 1.25
``ring_in_*`` setup / hold       2.45 / 1.39      1.34 / 0.79      0.87 / 0.48
``scan_in`` setup / hold         -0.78 / 4.13     -0.56 / 2.30     -0.42 / 1.49
``hit_*`` clock to output        5.42 to 7.03     2.99 to 3.86     1.97 to 2.49
``ring_out_*`` clock to output   4.24 to 5.96     2.27 to 3.22     1.48 to 2.05
``scan_out`` clock to output     6.08 to 7.73     3.31 to 4.24     2.17 to 2.73
===============================  ===============  ===============  ===============

Setup and hold are the largest over the models' range of input and clock
transitions, and clock to output is into 15 fF over the range of clock
transitions, for every pin of the group. The
resets and the marker appear only as setup checks, from their bounds.

The models leave out the following:

- Shift mode. They are made in functional mode, where ``test_mode`` and
  ``scan_en`` are held low and have no arcs. Shift timing was signed off on
  the block (+4.360 ns setup at ss in the base revision, +4.400 ns in the
  final revision, in the whole runs of the layouts of commit ``9120aaf``).
- Exceptions of the constraints that name ``-through`` or ``-to`` points. A
  model may therefore be tighter than the constraints of the block.
- Power. The models have no power data (see Power below).
- The outline. Their area (3,591,260 um2 in the base revision's models) is
  not the die, whose size is in the abstract.

The kit's SRAMs have typical views only (TT, 1.8 V, 25 C), and these stand
behind the ss and ff models as they did at sign-off, with twice the cells'
derate on the SRAMs' delays. Figures at those corners that pass through an
SRAM are therefore estimates. The ports are all registered, and the figures
at the pins depend on the SRAMs only through the load of their clock pins on
the tree.

Power
-----

The block has met1 rails under the cell rows, met4 straps 1.6 um wide at a
100 um pitch over the logic, and met5 straps 3.2 um wide at a 100 um pitch
for each net across the die. The grid of the chip must feed the block at
both ends of each met5 strap on the west and east edges, which is where the
sign-off IR-drop check fed it. There are 16 straps of each net. VPWR has its
ends at y = 85.88 um and every 100 um up to 1585.88 um, and VGND at y =
35.88 um and every 100 um up to 1535.88 um, at x = 1.60 and 2395.80 um. That
makes 32 feed points on VPWR and 32 on VGND at the edges, and the sign-off
IR-drop check is fed at these same points. A short VGND piece of met5 at y =
1575.90 um, from x = 1134.32 to 1735.92 um, reaches neither edge and is fed
through the grid of the block.

Power and IR drop are estimates, because the SRAMs have typical views only
and are taken at the specification's 4 mW each on top of what their Liberty
gives.

==========================================  ==============  ==============  ==============  ==============  ==============  ==========================
Figure                                      Base            Final           Metal           Low-power       Revision 5      Source
==========================================  ==============  ==============  ==============  ==============  ==============  ==========================
Workload power at tt, SRAMs included        145.3 mW        154.2 mW        152.1 mW        98.8 mW         117.0 mW        sign-off whole runs
Static IR drop at that power, worst rail    0.64%           0.62%           0.62%           0.40%           0.48%           the same runs
Workload, standard cells and clock tree     75.86 mW        84.97 mW        82.92 mW        56.20 mW        72.60 mW        own check
Idle, standard cells and clock tree         3.54 mW         3.58 mW         3.66 mW         3.44 mW         4.60 mW         own check
Idle over workload, standard cells          4.67%           4.21%           4.42%           6.12%           6.34%           own check (limit 15%)
==========================================  ==============  ==============  ==============  ==============  ==============  ==========================

Revision 5's power is at 100 MHz, so its workload draws 25% more edges a
second than the others'.

The limit on static IR drop is 3% per rail, and the block uses about a fifth
of it on each rail. The workload is the bench run at 132 hits per channel
per 1000 cycles (133 in the final revision, with the restorer on). In idle
(beam off, channels disabled, clocks running) only the timebase, the
synchronizers, the handshake and the ring node run. Our check takes its
activity from a zero-delay simulation of the routed netlist, with each
register started from a defined value and no net unknown. It counts no
glitches and leaves out the SRAMs. Each revision's figures are its own
check's on its own layout and netlist (``make idle-ratio`` and the
``restorer-``, ``metal-``, ``lowpower-`` and ``fast-`` targets of the same
name). No revision uses a spare cell, and spares that stay on their ties do
not toggle.

The low-power revision gates its register groups and the clocks of its SRAM
ports (specification, section Low-power revision). Its sign-off
configuration sets a goal of at most 130 mW for the workload power at tt,
with the same 4 mW per SRAM, which is 14% below the metal revision. The
specification estimates that the group gates save about 19 mW of
standard-cell power and the port gates about 26.5 mW of the SRAMs' Liberty
power. The sign-off figure shows the second saving because the kit's
Liberty charges a deselected port's edge like an access, and how much of it
a real macro gives is not known. Its sign-off run measured 98.8 mW and a
static IR drop of 0.38% on VPWR and 0.40% on VGND. The own power check on
the same workload gives 56.20 mW of standard cells and 6.56 mW of the SRAMs'
Liberty power, which with 36 mW for the SRAMs make the same 98.8 mW. ``make
lowpower-idle-ratio`` gives an idle ratio of 6.12% (3.438 of 56.203 mW at
tt), under the same 15% limit. The ratio is higher than the metal
revision's 4.42% because the workload's standard-cell power is a third
lower while idle stays about the same (3.44 against 3.66 mW). In idle the
front gates are closed in both revisions, so in the low-power revision the
group gates behind them take no edges, while the gates on the free clock
and the 18 port gates add their clock pins.

Test
----

Full scan uses eight chains, shifted at 20 MHz in shift mode. Chain *n* runs
from ``scan_in[n]`` to ``scan_out[n]``. In the base revision the chains hold
1488 or 1489 flops each, 11,911 in all, and in the final and metal revisions
1647 or 1648, 13,183 in all. Each revision's chains are stitched by location
on its own placement. Our check (``make scan-shift`` and its ``restorer-``
and ``metal-`` targets) shifts a walking one through each chain of each
routed netlist and saw it come out after a number of cycles equal to the
chain length. A full load therefore takes 1489 cycles (74.45 us at 20 MHz),
or 1648 (82.4 us) in the final and metal revisions.

For shifting, the tester sets ``test_mode`` and ``scan_en`` high, holds
``rst_n`` and ``ring_rst_n`` high and pulses ``clk`` and ``ring_clk`` from one
edge. ``test_mode`` routes the raw reset pins to the flops and holds the
SRAMs' chip selects inactive, and the clock gates take ``scan_en`` on their
test enable. Chain 0 carries the 168 ``ring_clk`` flops between two lockup
latches (sky130_fd_sc_hd__dlxtn_1), one where it leaves the ``clk`` domain and
one where it returns. All chains thus start and end on ``clk``, which times
the scan ports. Each latch is open while its launching clock is low. No chain
ends on the first stage of a synchronizer.

In functional mode each ``scan_out`` follows the last flop of its chain and
toggles with it, and the chip may leave it open.

In the low-power revision the 324 clock gates that synthesis inferred and
the 18 SRAM port gates take ``scan_en`` on their test enable too. Synthesis
leaves the inferred gates' test enable tied low, and the layout flow joins
it to ``scan_en`` when it swaps the flops for scan flops, so every gate is
open in shift mode and the registers behind it shift. The revision is
synthesized and placed anew, so its chains are stitched again by location
on its own placement. They hold the final revision's 13,183 flops in chains
of 1647 or 1648, and a walking one passes through every chain of the routed
netlist (``make lowpower-scan-shift``).

The 60 spare flops are scan flops too, but they stand outside the chains,
with ``SCE`` and ``SCD`` tied low. A register that a later change builds
from one is not scanned unless the change also threads it into a chain. The
gates and repeaters of a metal-only change lie in logic between scanned
flops, so the scan patterns reach them as they reach the logic around them.

Metal-only changes
------------------

Every revision holds 60 groups of spare cells, one at most 140 um from every
row location (specification, section Spare cells). The document Spare
cells lists them. A change leaves every cell where it is, taps, fill and
decap included, and every layer below li1. met5 and via4 carry only the
grid, so they stay too.

A change takes the spares nearest the logic it touches. Each input that it
uses is cut from the group's tie net and joined to the logic, and the
output drives the load. A spare flop takes its clock from the clock tree's
leaf net of the clock that its logic runs on (nets ``clknet_leaf_*``, or
the leaf of a gated clock for a register of a gated domain), and its
``RESET_B`` from the nearest leaf of the core reset's tree (nets
``reset_tree_7_*`` in the final revision, ``reset_tree_6_*`` in the base),
so that it leaves reset in the same cycle as its neighbours. Each new sink adds a pin load of a few femtofarads to its leaf,
so skew and hold are read again. The changed nets are then routed again on
the signed-off database, with every other wire kept.

The change is signed off with a configuration of its own, with the
resynthesized RTL as the reference and a ``[frozen]`` table that starts from
the signed-off DEF and keeps ``base_layers``, ``pins``, ``pin_order`` and
``outline``. Its ``layers`` key names the layers that must stay unchanged.
The spares need no ``except``: ``base_layers`` compares cells and places,
and a rewired spare keeps both. An ``except`` is added only where a failure
names a spare, with its reason. The sign-off command's help on logic
(``signoff help logic``, sections frozen and equiv, rtl) gives the keys.

Worked example: the restart rule in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The restorer's restart rule and ``ID`` revision 3 (specification, sections
Baseline restorer and Metal revision) were made once as a metal-only change
of release 1.1's routed final revision. The metal revision is now laid out
anew, because the base layers of every revision changed, and that change's
scripts (``scripts/metal_eco_plan.py``, ``flow/eco_metal.tcl`` and the files
it sources, ``scripts/splice_def.py``) stand outside the build. They run at
commit ``e0d6c15``, where ``make metal-final`` builds the change from that
release's routed database, with the figures below. The plan script finds
the ``ID`` change by the gate that loads ``response_read_data[0]``, which
synthesis of the current sources builds differently, so a new metal-only
change must look for its own entry point.

- Spares: 20 cells of 11 groups, listed in the document Spare cells. Each
  channel takes a NAND2 and an inverter beside its restorer, and its
  arming flag travels over one to four hops of spare buffers or inverter
  pairs. The ``ID`` change takes an OAI21 and an inverter.
- Nets: 50 are routed again, 8 of them new, such as ``restart_hold_ch0`` to
  ``restart_hold_ch3``, ``restart_arm_ch*`` and ``id_revision_enable``.
  The sign-off run counts 42 rerouted nets of the final revision, with no
  cell added, removed, resized or moved.
- Layers: the new wires lie on met1 and met2, with contacts and vias up to
  ``via``. The old wires of the changed nets are removed from every layer
  they used, up to met4. The masks that change are li1, mcon, met1, via,
  met2, via2, met3, via3 and met4. met5 and via4 stay, and ``[frozen]``
  ``layers`` names them.
- Software reads bits 7:0 of ``ID``: 0x02 is the final revision and 0x03 the
  metal revision, whose restorer follows the restart rule. The register map
  is otherwise the same (interface document, section Channel enable).

Revisions
---------

The final revision adds a baseline restorer to each channel and is laid out
in the same outline, with the same pins, macro places and supply, and so is
the metal revision, which adds the restorer's restart rule. The revisions
differ at the ports in nothing, and each sign-off configuration holds the
pins, their order and the outline to the base revision's.

In the register map they differ only in the restorer's registers and in the
revision field of ``ID``. The registers of channel *N* are at ``0x0100 +
0x40 * N`` plus the offset.

==============================  ===================  ==============================
Register                        Base revision        Final revision
==============================  ===================  ==============================
``ID`` (0x0000) bits 7:0        0x01                 0x02
0x10 ``CH_RESTORE``             NO_REGISTER          RW, 0 ENABLE (0), 7:4 SHIFT
                                                     (6)
0x11 ``CH_RESTORE_HOLD``        NO_REGISTER          RW, 9:0 HOLDOFF (32)
0x12 ``CH_RESTORE_VALUE``       NO_REGISTER          RO, 15:0 the subtracted
                                                     baseline, signed
0x13 to 0x17                    NO_REGISTER          NO_REGISTER
==============================  ===================  ==============================

With ``ENABLE`` at its reset value of 0 the final revision gives the same
records as the base revision, and a configuration written for the base
revision gives the same results (specification, section Baseline restorer).
The metal revision has the final revision's register map and reads 0x03 in
``ID``. It differs from the final revision only in the restorer's restart
after ``CH_EN`` is set, and with ``ENABLE`` at 0 not at all.

``make final views`` rebuilds the base revision from the checkout into
``build/hawaiite_fex``. ``make restorer-final restorer-views`` rebuilds the
final revision into ``build/hawaiite_fex_restorer``. It applies the restorer
patch to a copy of the sources there, synthesizes the copy and lays it out
in the base revision's floorplan, which it reads back. ``make metal-final
metal-views`` builds the metal revision into
``build/hawaiite_fex_restorer_metal`` the same way, with the restart patch
applied on top of the restorer patch. Each writes its hand-off views to a
``handoff`` folder in its build folder.
