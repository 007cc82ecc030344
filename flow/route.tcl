# Routing stage
set input_db $::env(RESULTS)/cts/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir backend_common.tcl]
set reports $results/route
file mkdir $reports

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Global route. Its estimates read wires about half as heavy again as extraction does, so timing is only
# reported here and repaired after extraction.
file delete -force $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
lassign [route_overflow $reports/congestion.rpt] overflow overflow_edges
estimate_parasitics -global_routing
write_timing_reports $reports
foreach name {setup_ss hold_ff} {
  file rename -force $reports/$name.rpt $reports/groute_$name.rpt
}
set summary [list "global route overflow $overflow on $overflow_edges gcell edges,\
  $route_layer_adjustments of the tracks kept back"]
foreach line [timing_lines] {
  lappend summary "global route: $line"
}

# An overfull route would keep the detailed router busy for hours and still leave shorts, so the stage
# ends here and leaves the global routes to look at.
write_summary $reports/groute_summary.txt $summary
if {$overflow > $route_overflow_limit} {
  write_guides $reports/route.guide
  write_db $reports/groute.odb
  error "route: overflow $overflow is over the limit of $route_overflow_limit; detailed routing not started"
}

# Antennas, SRAM inputs included
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_placement

# Decap and fill go in before the wires, so they can't break spacing to them.
filler_placement $filler_cells
global_connect

set antennas [route_with_antenna_repair $reports]
set violations [router_violations $reports/drc.rpt]

# The database is saved before extraction, which drops the router's patches.
write_db $reports/route.odb
write_def $reports/route.def

extract_corners $reports
write_timing_reports $reports

lassign [utilization] cell_area used
lappend summary "router violations $violations" "antenna violations $antennas" \
  [format "utilization %.2f %%, cell area %.0f um2" [expr {100.0 * $used}] $cell_area] \
  {*}[clock_arrival_lines ss] {*}[clock_arrival_lines ff]
foreach line [timing_lines] {
  lappend summary "routed: $line"
}
write_summary $reports/summary.txt $summary
