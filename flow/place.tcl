# Placement stage
set input_db $::env(RESULTS)/floorplan/floorplan.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set reports $results/place
file mkdir $reports

# The placer judges room for routes with the global router's capacities.
foreach {layers adjustment} $groute_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# In a frozen floorplan, hold the target density to the region limit. The final revision has more cells
# than the outline was sized for, and at the usual density its west strip and pockets filled to 55 to 58%.
set timing_start {}
if {[info exists ::env(FROZEN_FLOORPLAN)]} {
  set place_density $region_density_limit
  # Continue the timing-driven pass from the stitched places. Started afresh, it moved flops away from
  # their chain neighbours, which made the scan hops 1.7 times as long and overflowed the routes across
  # the middle SRAM row.
  set timing_start -skip_initial_place
}

# A revision may set its own target density. The final revision places at 0.51, the region limit less the
# floorplan's placement growth, so that the cells this stage adds after global placement leave its west
# pockets below the limit.
if {[info exists ::env(PLACE_DENSITY)]} {
  set place_density $::env(PLACE_DENSITY)
}

# A revision may pad each cell by sites on its west side in global placement. The placer then keeps room in
# the pockets for the cells that this stage adds after it (port buffers, the reset tree and the scan
# enable's repair), which filled the metal revision's west pockets to 56.1% and 55.5%.
set padding {}
if {[info exists ::env(PLACE_PADDING)]} {
  set padding [list -pad_left $::env(PLACE_PADDING)]
}
global_placement -density $place_density -random_seed $place_seed {*}$padding
source [file join $flow_dir scan_stitch.tcl]

global_placement {*}$timing_start -timing_driven -density $place_density -random_seed $place_seed {*}$padding

estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer_cell

# Inputs that buffer_ports passes over, such as those under case analysis, get theirs one by one. Clock
# inputs get theirs from the clock tree.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [$net getITerms]
  set pins [lmap iterm $loads { [$iterm getMTerm] getName }]
  if {[llength [lsearch -all -inline -regexp $pins {^(CLK|GATE_N|clk[01])$}]]} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {__buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {\W} [$bterm getName] _]
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer_$name \
    -net_name port_net_$name
}

source [file join $flow_dir reset_tree.tcl]

# The scan enable and test mode are held by case analysis here, but need their trees for the shift.
repair_design -case_ports
global_connect

# conb_1 beside some cells breaks a spacing rule of the kit
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement

# Setup at the slow corner with the constraints' derates, hold at the fast one
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack -digits 3 > $reports/hold_ff.rpt
set polezero_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ch\d[./]u_polezero[./]} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend polezero_pins [$inst getName]/D
  }
}
if {[llength $polezero_pins]} {
  report_checks -path_delay max -scenes ss -to [get_pins $polezero_pins] -digits 3 > $reports/polezero_ss.rpt
} else {
  set handle [open $reports/polezero_ss.rpt w]
  puts $handle "no pole-zero registers found"
  close $handle
}

# Utilization, standard cells and taps over the core less the macros
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {fill|decap} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

# Placed density of each part of the floorplan, from every cell whose centre lies in it
source [file join $flow_dir areas.tcl]
proc overlap {a1 a2 b1 b2} {
  expr {max(0, min($a2, $b2) - max($a1, $b1))}
}
set hard_blockages [lmap blockage [$block getBlockages] {
  expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}
}]
set densities {}
dict for {name box} $floorplan_areas {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set room 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set room [expr {$room + double([overlap $x1 $x2 [$row_box xMin] [$row_box xMax]]) *
      [overlap $y1 $y2 [$row_box yMin] [$row_box yMax]]}]
  }
  foreach blockage $hard_blockages {
    set room [expr {$room - double([overlap $x1 $x2 [$blockage xMin] [$blockage xMax]]) *
      [overlap $y1 $y2 [$blockage yMin] [$blockage yMax]]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {fill|decap} [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  dict set densities $name [expr {$room > 0 ? $used / $room : 1.0}]
  puts [format "place: %-18s %9.0f um2 of cells in %9.0f um2 of rows" $name [expr {$used / $dbu / $dbu}] \
    [expr {$room / $dbu / $dbu}]]
}

set summary [list [format "utilization %.2f %%" [expr {100.0 * $utilization}]]]
dict for {name density} $densities {
  lappend summary [format "density %-18s %.1f %%%s" $name [expr {100.0 * $density}] \
    [expr {$density >= $region_density_limit ? "  over the limit" : ""}]]
}
lappend summary [format "worst setup slack ss %.3f ns, total %.3f ns" \
  [worst_slack -max -scene ss] [total_negative_slack -max -scene ss]]
lappend summary [format "worst hold slack ff %.3f ns" [worst_slack -min -scene ff]]
set handle [open $reports/summary.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

write_db $reports/placed.odb
write_def $reports/placed.def
write_verilog $reports/placed.v
