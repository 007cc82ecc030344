# Settings and shared procedures of the stages after placement
source [file join $flow_dir backend_settings.tcl]

foreach corner $corners {
  foreach {layer capacitance resistance} $layer_rc($corner) {
    set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -layer $signal_rc_layer
  set_wire_rc -corner $corner -clock -layer $clock_rc_layer
}

# Reports of a stage: setup at the slow corner, hold at the fast one, and the clocks
proc write_timing_reports {folder} {
  report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $folder/setup_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 3 > $folder/hold_ff.rpt
  report_clock_skew -digits 3 > $folder/clock_skew.rpt
  report_clock_skew -hold -digits 3 >> $folder/clock_skew.rpt
  report_clock_latency -digits 3 > $folder/clock_latency.rpt
}

# The timer leaves slew and load out on the nets of inputs that case analysis holds, such as the scan
# enable's tree, and sign-off judges them. A script in here runs with those constants lifted.
proc with_case_lifted {script} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held $port $value
      unset_case_analysis $port
    }
  }
  set code [catch {uplevel 1 $script} result]
  foreach {port value} $held {
    set_case_analysis $value $port
  }
  return -code $code $result
}

proc limit_violations {} {
  with_case_lifted {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
  }
}

proc timing_lines {} {
  lassign [limit_violations] slew capacitance fanout
  list [format "worst setup slack ss %.3f ns, total %.3f ns" \
      [worst_slack -max -scene ss] [total_negative_slack -max -scene ss]] \
    [format "worst hold slack ff %.3f ns, total %.3f ns" \
      [worst_slack -min -scene ff] [total_negative_slack -min -scene ff]] \
    "pins over their limits: slew $slew, capacitance $capacitance, fanout $fanout"
}

proc write_summary {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Buffers and inverters under a port, down to the first other cell: count, levels, loads, largest fanout
proc buffer_tree {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  set buffers 0
  set levels 0
  set loads 0
  set widest 0
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr fanout
        set master [[$iterm getInst] getMaster]
        if {[regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [$master getName]]} {
          incr buffers
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr loads
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    if {[llength $next]} {
      incr levels
    }
    set front $next
  }
  list $buffers $levels $loads $widest
}

# Clock arrival at the register clock pins, midway between early and late, and at the SRAM clock pins, by
# clock at one corner
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc clock_arrival_lines {corner} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![regexp {__sdlclkp_} [$master getName]]} {
      lappend pins registers [get_full_name $pin]
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend pins "SRAM pins" [$inst getName]/clk0 "SRAM pins" [$inst getName]/clk1
    } elseif {[regexp {__sdlclkp_} [$master getName]]} {
      lappend pins "clock gates" [$inst getName]/CLK
    }
  }
  set groups {}
  foreach {kind pin} $pins {
    set found [pin_arrival $pin $corner]
    if {[llength $found]} {
      dict lappend groups "[lindex $found 0] $kind" [lindex $found 1]
    }
  }
  set lines {}
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    lappend lines [format "clock arrival %s %-20s %5d pins, %.3f to %.3f ns, mean %.3f ns" $corner $key \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $lines
}

# Parasitics of the routed wires at each corner, from the kit's rules for that corner
proc extract_corners {folder} {
  foreach corner $::corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::rc_rules($corner)
    write_spef $folder/$corner.spef
    read_spef -corner $corner $folder/$corner.spef
  }
}

# Total overflow and the gcell edges it lies on, from the router's congestion report
proc route_overflow {report} {
  set total 0
  set edges 0
  if {[file exists $report]} {
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[regexp {congestion:(-?\d+)} $line -> over]} {
        incr total $over
        incr edges
      }
    }
    close $handle
  }
  list $total $edges
}

# Markers in the router's report of what it left
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Detailed route on met1 to met4, then repair and route again while antennas are left. Fillers make way for
# the diodes each time.
proc route_with_antenna_repair {folder} {
  detailed_route -output_drc $folder/drc.rpt -droute_end_iter $::droute_end_iter -bottom_routing_layer met1 \
    -top_routing_layer met4 -verbose 1
  set antennas [check_antennas -report_file $folder/antenna.rpt]
  for {set round 1} {$round <= $::antenna_rounds && $antennas > 0} {incr round} {
    puts "antenna round $round: $antennas nets"
    remove_fillers
    repair_antennas $::diode_cell -iterations 5 -ratio_margin $::antenna_margin
    filler_placement $::filler_cells
    global_connect
    detailed_route -output_drc $folder/drc.rpt -droute_end_iter $::droute_end_iter -bottom_routing_layer met1 \
      -top_routing_layer met4 -verbose 1
    set antennas [check_antennas -report_file $folder/antenna.rpt]
  }
  global_connect
  return $antennas
}

# Cell area without fill and decap, over the core less the macros
proc utilization {} {
  set area 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![regexp {__(fill|decap)_} [$master getName]]} {
      set area [expr {$area + $size}]
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $::dbu / $::dbu}]
  list $area [expr {$area / ($core_area - $macro_area)}]
}

# A later revision's own settings and procedures on top of these
if {[info exists ::env(REVISION_SETTINGS)]} {
  source $::env(REVISION_SETTINGS)
}
