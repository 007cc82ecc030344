# Layout settings of the base revision, read at the end of flow/backend_common.tcl

# ECO
# Each round that routes every net again repairs the limits on some nets and breaks them on others (15
# pins over the slew limit after two rounds, 8 after three), so up to two more rounds repair the limits
# alone and route only the nets that they change.
proc after_eco_rounds {reports} {
  upvar summary summary
  set ::eco_reroute_all 0
  set ::eco_timing_repair 0
  for {set extra 0} {$extra < 2} {incr extra} {
    extract_corners $reports
    if {![tcl::mathop::+ {*}[limit_violations]]} {
      break
    }
    foreach line [timing_lines] {
      lappend summary "before a limits round: $line"
    }
    eco_round $reports
  }
}
