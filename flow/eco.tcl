# ECO stage: repair rounds on the routed design's extracted parasitics, for slack and for slew and load
# limits, up to eco_rounds of them
set input_db $::env(RESULTS)/route/route.odb
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir backend_common.tcl]
set reports $results/eco
file mkdir $reports

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# A revision's settings may leave the rounds to the limits alone and repair timing after them.
if {![info exists eco_timing_repair]} {
  set eco_timing_repair 1
}

# One round: repair on the present parasitics, legalise the new and resized cells alone, and route again the
# nets whose pins changed or moved
proc eco_round {reports} {
  global block diode_cell antenna_margin filler_cells eco_limit_margin eco_setup_margin eco_reroute_all \
    route_layer_adjustments eco_timing_repair
  upvar summary summary
  # Cells, places and the pins of each net before the round
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set net_pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
  }

  remove_fillers
  global_route -start_incremental
  with_case_lifted {
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  }
  if {$eco_timing_repair} {
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin 0.0
  }
  # Hold buffers can drive long wires over the slew limit, so their nets are repaired once more.
  with_case_lifted {
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  }

  # Only new and resized cells move in legalisation, so the wires of all others stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of the nets whose pins changed or moved are routed again.
  set changed_insts 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed_insts
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
      dict set touched $name $net
    }
  }
  if {$eco_reroute_all} {
    # Every signal net is routed again. Routed alone in full streets, the nets of a round found only detours
    # round the macros, some of them ten times their length.
    global_route -end_incremental
    set rerouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    foreach {layers adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
    lappend summary "ECO round: $changed_insts cells new, resized or moved, $rerouted signal nets routed again"
  } else {
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    lappend summary "ECO round: $changed_insts cells new, resized or moved, [dict size $touched] nets routed again"
  }

  repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
  filler_placement $filler_cells
  global_connect
  set antennas [route_with_antenna_repair $reports]
  lappend summary "router violations [router_violations $reports/drc.rpt]" "antenna violations $antennas"
}

extract_corners $reports
set summary {}
foreach line [timing_lines] {
  lappend summary "routed: $line"
}
set repaired 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_slack [worst_slack -max -scene ss]
  set hold_slack [worst_slack -min -scene ff]
  set limits_broken [tcl::mathop::+ {*}[limit_violations]]
  if {$setup_slack >= $eco_setup_margin && $hold_slack >= 0.0 && $limits_broken == 0} {
    break
  }
  if {$round > 1} {
    foreach line [timing_lines] {
      lappend summary "before round $round: $line"
    }
  }
  eco_round $reports
  set repaired 1
  if {$round < $eco_rounds} {
    extract_corners $reports
  }
}
if {[llength [info procs after_eco_rounds]]} {
  after_eco_rounds $reports
  set repaired 1
}
if {!$repaired} {
  lappend summary "nothing to repair"
}

write_db $reports/eco.odb
write_def $reports/eco.def

if {$repaired} {
  extract_corners $reports
  foreach line [timing_lines] {
    lappend summary "after the round: $line"
  }
}
write_timing_reports $reports
write_summary $reports/summary.txt $summary
