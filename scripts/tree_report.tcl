# Clock arrivals, skew and the timing that a planned tree is judged by, on a stage database: wires
# estimated from placement, or a routed stage's own parasitics (SPEF_DIR with ss.spef and ff.spef)
#
# Environment: the stage settings that flow/setup.tcl reads, INPUT_DB, REPORT (summary), SINKS (one line
# a clock sink), PAIRS (folded gate and unit gate, one pair a line), HELD_OFF (clock pins left out, as
# patterns), and SPEF_DIR where the stage is routed.
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
set ::clock_tree_built 1

# The stages time ss and ff. The typical corner is read here too, on wires midway between theirs.
set stage_corners $corners
define_corners ss tt ff
foreach corner {ss tt ff} {
  read_liberty -corner $corner [expr {$corner eq "tt" ? "$kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
    : $cell_lib($corner)}]
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $sdc_file
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file join $flow_dir backend_common.tcl]
foreach {layer capacitance resistance} $layer_rc(ss) {ff_layer ff_capacitance ff_resistance} $layer_rc(ff) {
  set_layer_rc -corner tt -layer $layer -capacitance [expr {($capacitance + $ff_capacitance) / 2}] \
    -resistance [expr {($resistance + $ff_resistance) / 2}]
}
set_wire_rc -corner tt -signal -layer $signal_rc_layer
set_wire_rc -corner tt -clock -layer $clock_rc_layer

if {[info exists ::env(SPEF_DIR)]} {
  set measured {ss ff}
  foreach corner $measured {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
  }
} else {
  set measured {ss tt ff}
  estimate_parasitics -placement
}
set held_off [expr {[info exists ::env(HELD_OFF)] ? $::env(HELD_OFF) : {}}]

# Clock nets upward from a pin to the port: the longest net on the way (half the perimeter of its pins,
# in um) and the gate it passes
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend xs [[$pin getBBox] xMin]
      lappend ys [[$pin getBBox] yMin]
    }
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

proc path_above {net} {
  if {[info exists ::above($net)]} {
    return $::above($net)
  }
  set span [net_span $net]
  set result [list $span - 1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[regexp {__sdlclkp_} $master] ? "CLK" : "A"}]
    set upper [$inst findITerm $input]
    if {$upper ne "NULL" && [$upper getNet] ne "NULL"} {
      lassign [path_above [$upper getNet]] longest gate levels
      if {$gate eq "-" && $input eq "CLK"} {
        set gate [$inst getName]
      }
      set result [list [expr {max($span, $longest)}] $gate [expr {$levels + 1}]]
    }
  }
  set ::above($net) $result
  return $result
}

# Sinks: register clock pins and SRAM clock pins of clk
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
    continue
  }
  lappend sinks [get_full_name $pin]
}
set kept {}
foreach name $sinks {
  set skip 0
  foreach pattern $held_off {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend kept $name
  }
}

set handle [open $::env(SINKS) w]
puts $handle "# pin\tclock\t[join $measured \t]\tlongest net um\tgate\tlevels"
set arrivals {}
set gate_of {}
foreach name $kept {
  set row [list $name]
  set clock ""
  foreach corner $measured {
    set found [pin_arrival $name $corner]
    if {![llength $found]} {
      set row {}
      break
    }
    lassign $found clock time
    lappend row $time
  }
  if {![llength $row] || $clock ne "clk"} {
    continue
  }
  set row [linsert $row 1 $clock]
  lassign [split $name /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [path_above [$iterm getNet]] longest gate levels
  lappend row [format %.1f $longest] $gate $levels
  puts $handle [join $row \t]
  dict set arrivals $name [lrange $row 2 end-3]
  dict lappend gate_of $gate $inst_name
}
close $handle

set lines {}
foreach corner $measured {
  set index [lsearch $measured $corner]
  set times [lmap {name values} $arrivals {lindex $values $index}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set first ""
  set last ""
  dict for {name values} $arrivals {
    if {[lindex $values $index] == $low} { set first $name }
    if {[lindex $values $index] == $high} { set last $name }
  }
  lappend lines [format "clk %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
    $corner [llength $times] $low $high [expr {$high - $low}] $first $last]
}

# Timing at the stage's corners
foreach line [timing_lines] {
  lappend lines $line
}

# Enables of the folded gates and of the unit gates
set pairs {}
if {[info exists ::env(PAIRS)]} {
  set pair_handle [open $::env(PAIRS)]
  foreach {group unit} [read $pair_handle] {
    dict set pairs $group $unit
  }
  close $pair_handle
}
proc worst_to {pins delay corner} {
  if {![llength $pins]} {
    return [list none - -]
  }
  set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -corner $corner]
  if {![llength $paths]} {
    return [list none - -]
  }
  set path [lindex $paths 0]
  list [format %+.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}
set folded_pins [lmap group [dict keys $pairs] {get_pins $group/GATE}]
set unit_pins [lmap unit [lsort -unique [dict values $pairs]] {get_pins $unit/GATE}]
lassign [worst_to $folded_pins max ss] slack start end
lappend lines "folded gate enables at ss: [llength $folded_pins] pins, worst $slack from $start to $end"
lassign [worst_to $unit_pins max ss] slack start end
lappend lines "unit gate enables at ss: [llength $unit_pins] pins, worst $slack from $start to $end"

# Paths between a unit gate's registers and those of its folded groups, both ways: setup at ss, hold at ff
proc data_pins {insts pin} {
  set pins {}
  foreach name $insts {
    set found [get_pins -quiet $name/$pin]
    if {[llength $found]} {
      lappend pins $found
    }
  }
  return $pins
}
proc clock_pins_of {insts} {
  lmap name $insts {get_pins $name/CLK}
}
set worst [dict create]
foreach unit [lsort -unique [dict values $pairs]] {
  if {![dict exists $gate_of $unit]} {
    continue
  }
  set unit_regs [dict get $gate_of $unit]
  set group_regs {}
  dict for {group owner} $pairs {
    if {$owner eq $unit && [dict exists $gate_of $group]} {
      lappend group_regs {*}[dict get $gate_of $group]
    }
  }
  foreach {direction from to} [list "unit to groups" $unit_regs $group_regs "groups to unit" $group_regs $unit_regs] {
    foreach {delay corner pin} {max ss D min ff D max ss SCD min ff SCD} {
      if {![llength $from] || ![llength $to]} {
        continue
      }
      set paths [find_timing_paths -path_delay $delay -from [clock_pins_of $from] -to [data_pins $to $pin] \
        -group_path_count 1 -corner $corner]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set key "$direction $pin $delay"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
dict for {key found} $worst {
  lassign $found slack start end
  lassign [split $key] first second third pin delay
  lappend lines [format "unit and group registers, %s %s %s, %s, %s: worst %+.3f ns from %s to %s" $first $second $third \
    [expr {$pin eq "D" ? "data" : "scan hop"}] [expr {$delay eq "max" ? "setup at ss" : "hold at ff"}] $slack $start $end]
}

write_summary $::env(REPORT) $lines
