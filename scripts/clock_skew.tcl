# Clock insertion delay at every sink of each clock, at one corner
source [file join [file dirname [info script]] read_layout.tcl]
set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER)"
puts $report "parasitics $::env(SPEF)"

# The timer's own view, with the constraints' derates, uncertainty and pessimism removal
set timer_file $::env(REPORT).timer
foreach check {setup hold} {
  report_clock_skew -$check -digits 3 > $timer_file
  set handle [open $timer_file]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set current $clock
    } elseif {[regexp {^\s*(-?[\d.]+) (setup|hold) skew} $line -> value]} {
      puts $report "timer $check $current $value"
    }
  }
}

# Drivers whose nets the parasitics leave out, wholly or in part
report_parasitic_annotation > $timer_file
set handle [open $timer_file]
foreach {-> count kind} [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} [read $handle]] {
  puts $report "parasitics_missing [string map {" " _} $kind] $count"
}
close $handle

# Sinks: register, latch and SRAM clock pins. A clock gate is a node of the tree, not a sink, and a spare
# flop's clock is tied off.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]] && ![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk0 clk1} {
      dict set sinks [$inst getName]/$name [get_pins [$inst getName]/$name]
    }
  }
}

# Insertion delay is the propagated arrival of the rising edge without the derates. A sink under an odd
# number of inverters sees its rise half a period late, so that half period is taken off. The inverters
# are counted along the tree from the sink back to the clock's port, because an insertion delay can be
# longer than half a period.
unset_timing_derate
set inverted 0
array set net_inversions {}
proc inversions {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  set name [get_full_name $net]
  if {[info exists ::net_inversions($name)]} {
    return $::net_inversions($name)
  }
  set count 0
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver]} {
    set cell [[sta::sta_to_db_inst [[lindex $driver 0] instance]] getMaster]
    set master [$cell getName]
    set input {}
    foreach candidate [get_pins -quiet -of_objects [[lindex $driver 0] instance] -filter "direction==input"] {
      if {[regexp {/(A|CLK)$} [get_full_name $candidate]]} {
        set input $candidate
      }
    }
    if {$input ne ""} {
      set count [expr {[inversions $input] + ([regexp {__(clk)?inv_} $master] ? 1 : 0)}]
    }
  }
  set ::net_inversions($name) $count
  return $count
}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    puts $report "unclocked $name"
    continue
  }
  foreach clock $clocks {
    set arrival [get_property $pin arrival_max_rise]
    if {[inversions $pin] % 2} {
      set arrival [expr {$arrival - [get_property $clock period] / 2.0}]
      incr inverted
    }
    puts $report [format "sink %s %s %.4f" [get_name $clock] $name $arrival]
  }
}
puts $report "inverted $inverted"
close $report
file delete $timer_file
