# Slew limits on OpenROAD's extraction, which sign-off reads
#
# The layout tool's own extraction reads some long nets lighter than OpenROAD's with the same rules, so a
# repair on it can leave a far load over the slew limit in sign-off. This round extracts with OpenROAD,
# and in front of the far loads of each net over the limit it puts one buffer halfway along the net. Only
# the new buffers move in legalisation, and only the nets that they split are routed again, so no other
# wire changes. The repair's own buffers, placed for the estimated wires, were led round the congestion
# when routed alone (a trial on the base revision went from 2 pins over the limit to 17).

set openroad_limits_buffer sky130_fd_sc_hd__buf_8
set openroad_limits_rounds 3

proc extract_with_openroad {folder} {
  set layout $folder/extract.def
  write_def $layout
  set lefs [list $::tech_lef $::layout_cell_lef {*}$::sram_lefs]
  set script [file join [file dirname $::flow_dir] scripts extract_corner.tcl]
  foreach corner $::corners {
    exec env LEFS=$lefs LAYOUT_DEF=$layout CORNER=$corner RC_RULES=$::rc_rules($corner) \
      SPEF=$folder/openroad_$corner.spef openroad -no_init -no_splash -threads 4 -exit $script \
      > $folder/extract_openroad_$corner.log 2>@1
  }
  file delete $layout
  read_sdc $::sdc_file
  foreach corner $::corners {
    read_spef -corner $corner $folder/openroad_$corner.spef
  }
}

# Pins over the slew limit at any corner, read from the timer's report. Every violation that the timer
# counts must be found in it.
proc slew_violating_pins {} {
  with_case_lifted {
    set count [sta::max_slew_violation_count]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  if {[llength $pins] != $count} {
    error "slew limits: the report names [llength $pins] pins, the timer counts $count"
  }
  return $pins
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One buffer for each net over the limit, in front of its loads over the limit, or of its farthest load
# where only the driver is over it
proc split_slow_nets {pins round} {
  set by_net {}
  foreach name $pins {
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      error "slew limits: $name is not a standard cell's pin"
    }
    set net [$iterm getNet]
    dict lappend by_net [$net getName] $iterm
  }
  set buffers {}
  dict for {net_name iterms} $by_net {
    set net [$::block findNet $net_name]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      error "slew limits: net $net_name has no driver or no load on a cell"
    }
    lassign [inst_centre [$driver getInst]] dx dy
    set far {}
    foreach iterm $iterms {
      if {![$iterm isOutputSignal]} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      set distance -1
      foreach iterm $loads {
        lassign [inst_centre [$iterm getInst]] x y
        set d [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$d > $distance} {
          set distance $d
          set far [list $iterm]
        }
      }
    }
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [inst_centre [$iterm getInst]] x y
      incr sx $x
      incr sy $y
    }
    set lx [expr {$sx / [llength $far]}]
    set ly [expr {$sy / [llength $far]}]
    set name "slew_limit_${round}_[expr {[llength $buffers] / 3}]"
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::openroad_limits_buffer] $name]
    set new_net [odb::dbNet_create $::block "${name}_net"]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    $inst setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
    $inst setPlacementStatus PLACED
    lappend buffers $inst $net $new_net
  }
  return $buffers
}

proc repair_limits_on_openroad_extraction {reports} {
  upvar summary summary
  for {set round 1} {$round <= $::openroad_limits_rounds} {incr round} {
    extract_with_openroad $reports
    set pins [slew_violating_pins]
    foreach line [timing_lines] {
      lappend summary "OpenROAD extraction, before limits round $round: $line"
    }
    if {![llength $pins]} {
      return
    }
    lappend summary "OpenROAD extraction: over the slew limit [join $pins {, }]"
    remove_fillers
    global_route -start_incremental
    set placed {}
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
      }
    }
    set buffers [split_slow_nets $pins $round]
    foreach inst $placed {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    foreach {inst net new_net} $buffers {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lassign [lmap v [$inst getLocation] { expr {$v / double($::dbu)} }] x y
      lappend summary [format "buffer %s at %.2f %.2f um splits %s" [$inst getName] $x $y [$net getName]]
    }
    global_route -end_incremental
    filler_placement $::filler_cells
    global_connect
    set antennas [route_with_antenna_repair $reports]
    lappend summary "limits round $round: router violations [router_violations $reports/drc.rpt],\
      antenna violations $antennas"
  }
  extract_with_openroad $reports
  foreach line [timing_lines] {
    lappend summary "OpenROAD extraction, after the limits rounds: $line"
  }
}
