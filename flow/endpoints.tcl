# The worst setup endpoints of a placed database at the slow corner, one line each, for
# scripts/endpoint_table.py. Wires are estimated from placement, as the placement and tree stages read them.
#
# Environment: the stage settings that flow/setup.tcl reads, INPUT_DB (the placement's or the tree's
# database), ENDPOINT_COUNT, ENDPOINTS (the file written) and LOOPS, pairs of a loop's name and a
# pattern of its endpoint pins, whose worst path each gets a line of its own. From the tree stage on the clocks
# are propagated, as the constraints set them when ::clock_tree_built is 1, and the wire estimates are the
# later stages' (flow/backend_common.tcl), as the stage itself read them.
set flow_dir [file dirname [file normalize [info script]]]
set input_db $::env(INPUT_DB)
if {[regexp {/cts/[^/]*$} $input_db]} {
  set ::clock_tree_built 1
}
source [file join $flow_dir setup.tcl]
if {[info exists ::clock_tree_built]} {
  source [file join $flow_dir backend_common.tcl]
}
estimate_parasitics -placement

set count $::env(ENDPOINT_COUNT)
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -corner ss]
if {![llength $paths]} {
  error "endpoints: no path found in $input_db"
}

set handle [open $::env(ENDPOINTS) w]
# The first point is the startpoint, whose arrival holds the launch clock's latency and the clock-to-output
# delay; the required time holds the capture clock's latency, the uncertainty and the setup time.
puts $handle "# slack\tstart clock\tend clock\tstartpoint\tendpoint\tfirst arrival\tarrival\trequired\tstages"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  puts $handle [join [list [format %.3f [get_property $path slack]] $start_clock $end_clock [get_full_name $start] \
    [get_full_name $end] [format %.3f $first] [format %.3f [get_property $path arrival]] \
    [format %.3f [get_property $path required]] [expr {[llength $points] / 2}]] "\t"]
}
foreach {name pattern} $::env(LOOPS) {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "endpoints: loop $name: no pin matches $pattern"
  }
  set path [find_timing_paths -path_delay max -to $pins -corner ss]
  puts $handle [join [list loop $name [format %.3f [get_property $path slack]] [llength $pins] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
}
close $handle
puts "endpoints: [llength $paths] paths written to $::env(ENDPOINTS)"
