# Clock tree stage
set input_db $::env(RESULTS)/place/placed.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir backend_common.tcl]
set reports $results/cts
file mkdir $reports

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Synthesis shares one tie cell among all constant inputs, and one such net spanned the die with 68 loads
# and a slew of 2.9 ns. Each load gets its own tie cell beside it.
foreach port {LO HI} {
  repair_tie_fanout [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/$port] 0]
}
# A revision's settings may place cells for the tree first.
if {[llength [info procs before_clock_tree]]} {
  before_clock_tree
}
detailed_placement
estimate_parasitics -placement

# clk and ring_clk, through the clock gates, with the SRAM clock pins as sinks of the register tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_options
report_cts -out_file $reports/cts.rpt

# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
write_timing_reports $reports
file rename -force $reports/setup_ss.rpt $reports/tree_setup_ss.rpt
file rename -force $reports/hold_ff.rpt $reports/tree_hold_ff.rpt
set tree_lines [timing_lines]

# Slew and load on the moved nets and on the trees of the ports under case analysis, with room for what
# routing adds
with_case_lifted {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

write_timing_reports $reports

# Summary
set handle [open $reports/cts.rpt]
regexp {Buffers Inserted: (\d+)} [read $handle] -> clock_buffers
close $handle
lassign [utilization] cell_area used
set summary [list [format "utilization %.2f %%, cell area %.0f um2" [expr {100.0 * $used}] $cell_area] \
  "clock tree buffers $clock_buffers"]
lappend summary {*}[clock_arrival_lines ss] {*}[clock_arrival_lines ff]
foreach line $tree_lines {
  lappend summary "tree only: $line"
}
foreach port {scan_en test_mode} {
  lassign [buffer_tree $port] buffers levels loads widest
  lappend summary "$port tree: $buffers buffers in $levels levels, $loads loads, largest fanout $widest"
}
lappend summary {*}[timing_lines]
write_summary $reports/summary.txt $summary

write_db $reports/cts.odb
write_def $reports/cts.def
