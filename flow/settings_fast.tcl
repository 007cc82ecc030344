# Layout settings of the speed grade (revision 5), read at the end of flow/backend_common.tcl
#
# They start from the low-power revision's, whose function and clock gates this revision keeps.

# Clock tree
# Behind its clock gates the revision has about 340 short gated nets of its own, each built as a tree,
# and the stock rule on half of the tree's levels doubled the clock wiring's share of the streets and the
# middle row's gaps. Only the trunk keeps the wider rule.
set cts_options {-apply_ndr root_only}
# At 10 ns the tree's skew is the risk. Without the small buffer the tree came 0.3 ns shorter at the same
# skew, and the routed design kept 0.49 ns of setup slack against 0.07 ns.
set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Extraction after routing
# The layout tool's own extraction reads 7.8% more capacitance than sign-off's OpenROAD extraction with the
# same rules, and 11 to 15% less on the wide-rule clock trunk. The flow then read setup 0.31 and 0.41 ns
# worse than sign-off on the final and metal revisions and repaired paths that sign-off passes. This
# revision extracts with OpenROAD, as sign-off does, and reads the constraints again before the parasitics
# so that the port budgets take sign-off's reference register.
set extract_command {openroad -no_init -no_splash -threads 4 -exit}

proc extract_corners {folder} {
  set layout $folder/extract.def
  write_def $layout
  set lefs [list $::tech_lef $::layout_cell_lef {*}$::sram_lefs]
  set script [file join [file dirname $::flow_dir] scripts extract_corner.tcl]
  foreach corner $::corners {
    exec env LEFS=$lefs LAYOUT_DEF=$layout CORNER=$corner RC_RULES=$::rc_rules($corner) SPEF=$folder/$corner.spef \
      {*}$::extract_command $script > $folder/extract_$corner.log 2>@1
  }
  file delete $layout
  read_sdc $::sdc_file
  foreach corner $::corners {
    read_spef -corner $corner $folder/$corner.spef
  }
}

# ECO
# Routing every signal net again after a round of repairs gave new detours each time: at 10 ns two rounds
# went from +0.49 ns to -0.35 and +0.19 ns, and left 90 pins over the slew limit.
source [file join $flow_dir eco_routed.tcl]

# Wire estimates before routing, fitted to that extraction (the capacitance in pF/um; resistance as before)
set layer_rc(ss) {
  met1 2.134e-4 1.665e-3
  met2 1.913e-4 1.665e-3
  met3 2.313e-4 2.322e-4
  met4 1.962e-4 2.322e-4
}
set layer_rc(ff) {
  met1 1.796e-4 9.367e-4
  met2 1.548e-4 9.367e-4
  met3 1.900e-4 1.270e-4
  met4 1.646e-4 1.270e-4
}
foreach corner $corners {
  foreach {layer capacitance resistance} $layer_rc($corner) {
    set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -layer $signal_rc_layer
  set_wire_rc -corner $corner -clock -layer $clock_rc_layer
}

# Clock gates at their loads
source [file join $flow_dir gates_at_loads.tcl]

# Detours over the slew limit
# A net from the template strip down to street 1 must go round the template RAM through its west gap. One
# such net of 1,559 um, for a span of 496 um, kept 0.99 ns of slew behind a buf_12 through every round,
# because the repair buffers along the straight span. We put a buffer where the routed wire lies farthest
# from both of its ends, and route both halves again.
set detour_buffer sky130_fd_sc_hd__buf_8

proc farthest_route_point {net driver load} {
  lassign [iterm_centre $driver] dx dy
  lassign [iterm_centre $load] lx ly
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set best {}
  set best_reach -1
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
      set reach [expr {min(abs($x - $dx) + abs($y - $dy), abs($x - $lx) + abs($y - $ly))}]
      if {$reach > $best_reach} {
        set best [list $x $y]
        set best_reach $reach
      }
    }
  }
  return $best
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc buffer_detours {reports} {
  upvar summary summary
  with_case_lifted {
    report_check_types -max_slew -violators -scene ss > $reports/slew_ss.rpt
  }
  set handle [open $reports/slew_ss.rpt]
  set pins [regexp -all -inline -line {^\S+(?=\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\))} [read $handle]]
  close $handle

  set buffers {}
  foreach pin $pins {
    set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [lsort -command {apply {{a b} {expr {[$b isOutputSignal] - [$a isOutputSignal]}}}} $iterms] driver load
    lassign [farthest_route_point $net $driver $load] x y
    set buffer [insert_buffer -buffer_cell $::detour_buffer -net [$net getName] \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name detour_buffer \
      -net_name detour_net]
    lappend buffers [$::block findInst [get_full_name $buffer]]
    lappend summary [format "detour of %s buffered at %.1f, %.1f um" [$net getName] \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  if {![llength $buffers]} {
    return
  }

  # Only the new buffers move in legalisation.
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $buffers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  filler_placement $::filler_cells
  global_connect
  set antennas [route_with_antenna_repair $reports]
  lappend summary "detour buffers routed: router violations [router_violations $reports/drc.rpt], antenna violations $antennas"
}

# The repair in small steps stopped at +0.141 ns, where further steps cost more area than its default price
# of period, with 84% of the cells' area still free in the core; at a price of 20% of area for 1% of the
# period it goes on. The round for the limits and the detours' buffers then took setup to -0.134 ns, so
# timing is repaired once more in small steps, as in the final revision.
source [file join [file dirname $flow_dir] tools pnr_period_price.tcl]

rename after_eco_rounds repair_routed_in_steps
proc after_eco_rounds {reports} {
  upvar summary summary
  price_period_in_area 20
  repair_routed_in_steps $reports
  extract_corners $reports
  buffer_detours $reports
  extract_corners $reports
  if {[worst_slack -max -scene ss] < $::eco_setup_margin} {
    foreach line [timing_lines] {
      lappend summary "before a second repair: $line"
    }
    remove_fillers
    repair_on_routed_design $::eco_setup_margin $::rc_rules(ss)
    filler_placement $::filler_cells
    global_connect
  }
}
