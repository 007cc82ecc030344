# Setup slack at ss of every clock gate's enable and of the hit_ready input, on the routed layout with the
# sign-off constraints and the slow corner's parasitics
source [file join [file dirname [info script]] read_layout.tcl]
set report [open $::env(REPORT) w]

proc worst {pins} {
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  if {![llength $paths]} {
    error "gate_slack: no path to [llength $pins] pins"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set classes {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match clockgate* $name]} {
    set class "inferred group gates"
  } elseif {[regexp {_port[01]_gate} $name]} {
    set class "SRAM port gates"
  } elseif {[regexp {u_front_gate} $name]} {
    set class "channel front gates"
  } else {
    set class "other unit gates"
  }
  dict lappend classes $class [get_pins $name/GATE]
}
dict for {class pins} $classes {
  lassign [worst $pins] slack start end
  puts $report [format "gates %-22s %4d  worst %+.3f ns  from %s to %s" $class [llength $pins] $slack $start $end]
}
set paths [find_timing_paths -path_delay max -from [get_ports hit_ready] -group_path_count 100 -endpoint_path_count 1]
if {![llength $paths]} {
  error "gate_slack: no path from hit_ready"
}
foreach path $paths {
  puts $report [format "input hit_ready  %+.3f ns  to %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
