Final revision in the base floorplan
====================================

The netlist of the final revision (61,979 cells, 13,047 registers,
synthesized from the patched copy) was laid out by the stages of the base
revision, with the floorplan read back from the floorplan database of the
base by ``flow/floorplan_frozen.tcl``. The script stops if the die, rows,
tracks, pins, macros, blockages, taps or grid of the result differ from
those of the base. As a check of the script, the base netlist run through it
gave a floorplan, placement and final DEF byte-identical to the base's.

First run: the base's placement settings
----------------------------------------

With ``flow/place.tcl`` as the base runs it, the extra 3,500 cells went
mostly into the west strip and the pockets:

====================  ========  ==========
Figure                Base      First run
====================  ========  ==========
Placed utilization    43.09%    46.53%
West strip density    44.1%     57.6%
Overflow at groute    197       13,047
Overflow at route     1,424     16,004
====================  ========  ==========

The west strip was over the 55% region limit, and the overflow sat in the
streets (horizontal) and the gaps of the middle row (vertical). Two causes
were found. First, the target density of 0.60 let the placer pack the west
regions past the limit that each part must stay under. Second, the
timing-driven placement started afresh after the chains were stitched, and
flops moved away from their chain neighbours. The scan hops came out at
322 mm, against 189 mm when the placement continues from the stitched places,
and more nets crossed the middle row (486 against about 380).

Fix and result
--------------

In a frozen floorplan the placer's target density is the region limit (0.55)
and its timing-driven pass continues from the stitched places
(``-skip_initial_place``). The placement of the base revision is unchanged,
because it takes neither setting.

=========================  =========================================
Stage                      Final revision (flow's own timing)
=========================  =========================================
Place                      46.47% placed; largest region 54.2%
                           (north-west pocket); setup +0.775 ns,
                           hold +0.107 ns
Groute                     overflow 1,330; +0.035 / +0.124 ns
Clock tree                 909 buffers; +0.349 / +0.100 ns
Route                      overflow 4,745 at global route, routed
                           with 0 violations; -0.236 / +0.051 ns,
                           92 slews
ECO round                  561 cells, 1,016 nets; +0.007 / +0.103
                           ns; no slew, capacitance or fanout miss
Final                      53.00% routed; 0 router and 0 antenna
                           violations
=========================  =========================================

In the timing of the flow, the worst setup path runs from the core reset
synchronizer through a buffer tree to the enables of the clock gates, whose
clock arrives about 2 ns ahead of that of the registers. Other placement
seeds gave +0.040 and +0.260 ns, and seed 3 overflowed in each setting tried
(the base netlist with seed 3 overflows too). This floorplan is therefore
near its routability limit at this size. The sign-off run on this layout is
run rwhole1.

Which path was taken
--------------------

The incremental ECO on the routed database of the base was tried side by
side with this path and is recorded in run restorer-incremental-eco. This
record is the path that the final revision's layout takes.
