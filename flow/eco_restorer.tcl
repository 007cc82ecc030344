# Incremental ECO: the new revision's changed register cones copied into the routed base, placed and routed
# around the locked cells of the base
set base_results [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/hawaiite_fex"}]
set input_db $base_results/final/final.odb
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir backend_common.tcl]
set reports $results
file mkdir $reports
set db [ord::get_db]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Patch: registers and their cones that differ between the routed netlist and the new one, found by the
# comparison script through simulation of both
set patch_command [list python3 [file join $flow_dir .. scripts eco_cones.py] \
  --layout $base_results/final/final.v --new $netlist --lib $cell_lib(ss) --lef $cell_lef \
  --patch $reports/patch.tcl --report $reports/patch.txt]
foreach lef $sram_lefs {
  lappend patch_command --lef $lef
}
if {[info exists ::env(ECO_CHANGED)]} {
  lappend patch_command --changed $::env(ECO_CHANGED)
}
exec {*}$patch_command >@ stdout 2>@ stderr
source $reports/patch.tcl

# Cells and the pins of each net before the round
proc layout_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
  }
  list $cells $pins
}

remove_fillers
file delete -force $reports/congestion.rpt
global_route -start_incremental -congestion_report_file $reports/congestion.rpt
lassign [layout_snapshot] base_cells base_pins

set buffer_pattern {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$}
set state_pattern {__(s?e?df|s?dl(x|r|clkp))|^sky130_sram_}

proc is_buffer {inst} {
  regexp $::buffer_pattern [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {__(inv|clkinv|bufinv)_\d+$} [[$inst getMaster] getName]
}

proc is_diode {inst} {
  expr {[[$inst getMaster] getName] eq $::diode_cell}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Where a net's signal starts: its driver's centre, or the port's pin
proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

# Placed density of each part of the floorplan, from every cell whose centre lies in it, as {total new}.
# areas.tcl takes the name corners for the macros' corners.
set timing_corners $corners
source [file join $flow_dir areas.tcl]
set corners $timing_corners
proc overlap {a1 a2 b1 b2} {
  expr {max(0, min($a2, $b2) - max($a1, $b1))}
}
proc area_densities {base_cells} {
  set hard_blockages [lmap blockage [$::block getBlockages] {
    expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}
  }]
  set densities {}
  dict for {name box} $::floorplan_areas {
    lassign [lmap value $box { expr {round($value * $::dbu)} }] x1 y1 x2 y2
    set room 0.0
    foreach row [$::block getRows] {
      set row_box [$row getBBox]
      set room [expr {$room + double([overlap $x1 $x2 [$row_box xMin] [$row_box xMax]]) *
        [overlap $y1 $y2 [$row_box yMin] [$row_box yMax]]}]
    }
    foreach blockage $hard_blockages {
      set room [expr {$room - double([overlap $x1 $x2 [$blockage xMin] [$blockage xMax]]) *
        [overlap $y1 $y2 [$blockage yMin] [$blockage yMax]]}]
    }
    set used 0.0
    set added 0.0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {fill|decap} [$master getName]]} {
        continue
      }
      lassign [centre $inst] x y
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set size [expr {double([$master getWidth]) * [$master getHeight]}]
        set used [expr {$used + $size}]
        if {![dict exists $base_cells [$inst getName]]} {
          set added [expr {$added + $size}]
        }
      }
    }
    dict set densities $name [list [expr {$room > 0 ? $used / $room : 1.0}] [expr {$room > 0 ? $added / $room : 0.0}]]
  }
  return $densities
}
set base_densities [area_densities $base_cells]
set base_utilization [lindex [utilization] 1]

# Net of a patch reference: {new NAME}, {pin INSTANCE PIN} or {port NAME}
set kept_nets {}
proc eco_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin {
      if {[dict exists $::kept_nets $name $pin]} {
        return [dict get $::kept_nets $name $pin]
      }
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_open_[regsub -all {\W} $name _]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
  }
  error "eco: reference $reference not understood"
}

# Pins tied to a net that may have a buffer tree are moved to one of its leaves once they have a place.
set hooks {}
proc connect_reference {iterm reference} {
  set role [lindex $reference 0]
  set target [lrange $reference 1 end]
  set net [eco_net $target]
  $iterm connect $net
  if {[lindex $target 0] ne "new"} {
    lappend ::hooks [list $iterm $role $net]
  }
}

# A net that nothing reads any more goes, with drivers that then drive nothing. Registers and macros stay.
set swept 0
proc sweep_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_diode $inst]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[regexp $::state_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set busy 1
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {!$busy} {
      odb::dbInst_destroy $inst
      incr ::swept
      foreach input [lsort -unique $inputs] {
        sweep_net $input
      }
    }
  }
}

# Scan chains: the pin that takes a chain on from a net, through buffers and pairs of inverters, as
# {target pin_to_move net}
proc scan_next {net} {
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach pair $front {
      lassign $pair current inverted
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {!$inverted && [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          set driver [net_driver $current]
          if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set head [[$driver getInst] findITerm A]
            return [list $bterm $head [$head getNet]]
          }
          return [list $bterm $bterm $current]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {!$inverted && ($pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D"))} {
          return [list $iterm $iterm $current]
        }
        set flip [is_inverter $inst]
        if {$flip || [is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inverted ^ $flip}]]
            }
          }
        }
      }
    }
    set front $next
  }
  return {}
}

proc move_pin {pin net} {
  $pin disconnect
  $pin connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block [regsub -all {\W} [$inst getName] _]_scan_q]
  }
  $iterm getNet
}

# Clock domain of a pin, named by the port its clock comes from through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return [$net getName]
    }
  }
  error "eco: clock of [[$iterm getInst] getName] not traced"
}

# Removed registers leave their chain, and a register whose cell changed keeps its nets. Their cones are
# swept once the new cells are in, which may read some of the same nets.
set old_nets {}
set removed_count 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name not in the layout"
  }
  set scan_in_pin [$inst findITerm SCD]
  if {$scan_in_pin ne "NULL" && $name ni $eco_replaced} {
    set step [scan_next [output_net $inst]]
    if {[llength $step]} {
      move_pin [lindex $step 1] [$scan_in_pin getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$name in $eco_replaced} {
      dict set kept_nets $name [[$iterm getMTerm] getName] $net
    } else {
      lappend old_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed_count
}

# New registers take their scan twins at once, with the scan enable on SCE and SCD left for the stitch.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set new_insts {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  set scan 0
  if {[regexp {^(sky130_fd_sc_hd__)([a-z]+)(_\d+)$} $master_name -> prefix kind drive]
      && [dict exists $scan_twin_pairs $kind]} {
    set master [$db findMaster $prefix[dict get $scan_twin_pairs $kind]$drive]
    set scan 1
  }
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$reference eq "keep"} {
      if {[dict exists $kept_nets $name $pin]} {
        $iterm connect [dict get $kept_nets $name $pin]
      }
    } elseif {[lindex $reference 0] eq "new"} {
      $iterm connect [eco_net $reference]
    } else {
      connect_reference $iterm $reference
    }
  }
  if {$scan} {
    connect_reference [$inst findITerm SCE] [list data port scan_en]
    if {[dict exists $kept_nets $name SCD]} {
      [$inst findITerm SCD] connect [dict get $kept_nets $name SCD]
    } else {
      lappend new_flops $inst
    }
  }
}

# Changed cones: the pin moves to the new net, and the old cone is swept once nothing reads it. An output
# port keeps its port buffers, whose first input moves.
set rewired 0
foreach change $eco_rewired {
  lassign $change name pin reference
  if {$name eq "port"} {
    set net [[$block findBTerm $pin] getNet]
    set iterm NULL
    while {[set driver [net_driver $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
      set iterm [[$driver getInst] findITerm A]
      set net [$iterm getNet]
    }
    if {$iterm eq "NULL"} {
      error "eco: output $pin has no port buffer"
    }
  } else {
    set iterm [[$block findInst $name] findITerm $pin]
  }
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  connect_reference $iterm $reference
  incr rewired
}
foreach name [lsort -unique $old_nets] {
  sweep_net $name
}

# Incremental placement: the cells of the base stay where they are.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The base already fills the channels' front ends to about half, so the new cones are spread with a lower
# target than the base's. On the restorer patch 0.4 left 2818 tracks of global route overflow, against 5834
# at the base's 0.6.
set eco_place_density 0.4
set eco_place_options [expr {[info exists ::env(ECO_PLACE_OPTIONS)] ? $::env(ECO_PLACE_OPTIONS) : {}}]
global_placement -incremental -density $eco_place_density -random_seed $place_seed {*}$eco_place_options

# Cells of the base that a step shifted go back to their own sites, which are legal, and the new cells
# make way in legalisation.
proc restore_base_places {} {
  set count 0
  dict for {name data} $::base_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [lindex $data 0] eq [[$inst getMaster] getName] && [lindex $data 1] ne [$inst getLocation]} {
      $inst setLocation {*}[lindex $data 1]
      incr count
    }
  }
  return $count
}
set restored_lines [list "base cells put back after global placement: [restore_base_places]"]

# Synthesis shares one tie cell among many constant inputs. Each further load gets its own tie cell beside it.
set tie_count 0
foreach inst $new_insts {
  if {![string match *__conb_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach port {HI LO} {
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach load [lrange $loads 1 end] {
      set tie [odb::dbInst_create $block [$inst getMaster] "eco_tie_[incr tie_count]"]
      set tie_net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
      [$tie findITerm $port] connect $tie_net
      $load disconnect
      $load connect $tie_net
      lassign [centre [$load getInst]] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend new_insts $tie
    }
  }
}

# Nets of a buffer tree from its root, through pairs of inverters and without hold buffers, that reach a
# load other than a buffer or inverter. Only the base's buffers count, so that a copied buffer is never
# given its own output.
proc tree_leaves {root} {
  set leaves {}
  set front [list [list $root 0]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach pair $front {
      lassign $pair net inverted
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set flip [is_inverter $inst]
        if {($flip || [is_buffer $inst]) && ![string match hold* [$inst getName]]
            && ![regexp {dly} [[$inst getMaster] getName]] && [dict exists $::base_cells [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inverted ^ $flip}]]
            }
          }
        } elseif {![is_diode $inst]} {
          set leaf 1
        }
      }
      if {$leaf && !$inverted} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

# Clock pins: groups of nearby new registers get a leaf buffer of their own beside the nearest leaf of the
# tree, fed from that leaf's parent, so they see about the same latency. A clock with no tree is joined as it is.
set leaf_size 12
set clock_sinks {}
set data_hooks {}
foreach hook $hooks {
  lassign $hook iterm role net
  if {$role eq "clock"} {
    dict lappend clock_sinks [$net getName] $iterm
  } else {
    lappend data_hooks $hook
  }
}
set leaf_buffers 0
dict for {root_name sinks} $clock_sinks {
  set root [$block findNet $root_name]
  set leaves [lmap net [tree_leaves $root] { expr {[net_driver $net] ne "NULL" ? $net : [continue]} }]
  set leaves [lmap net $leaves { expr {[is_buffer [[net_driver $net] getInst]] ? $net : [continue]} }]
  if {![llength $leaves]} {
    continue
  }
  set leaf_points [lmap net $leaves { driver_point $net }]
  set ordered [lsort -command {apply {{a b} {
    lassign [centre [$a getInst]] ax ay
    lassign [centre [$b getInst]] bx by
    set band_a [expr {$ay / 50000}]
    set band_b [expr {$by / 50000}]
    expr {$band_a != $band_b ? $band_a - $band_b : ($band_a % 2 ? $bx - $ax : $ax - $bx)}
  }}} $sinks]
  for {set start 0} {$start < [llength $ordered]} {incr start $leaf_size} {
    set group [lrange $ordered $start [expr {$start + $leaf_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set point [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set best {}
    foreach net $leaves leaf_point $leaf_points {
      set gap [distance $point $leaf_point]
      if {$best eq {} || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
    set sibling [[net_driver [lindex $best 0]] getInst]
    set buffer [odb::dbInst_create $block [$sibling getMaster] "eco_clkbuf_leaf_[incr leaf_buffers]"]
    [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
    set leaf_net [odb::dbNet_create $block "eco_clk_leaf_$leaf_buffers"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm X] connect $leaf_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
  }
}

# Other pins on a buffered net move to the nearest leaf that has room.
set leaf_room 8
set leaf_cache {}
set leaf_loads {}
set moved_to_leaves 0
foreach hook $data_hooks {
  lassign $hook iterm role root
  set root_name [$root getName]
  if {![dict exists $leaf_cache $root_name]} {
    set leaves [tree_leaves $root]
    dict set leaf_cache $root_name [list $leaves [lmap net $leaves { driver_point $net }]]
  }
  lassign [dict get $leaf_cache $root_name] leaves points
  if {[llength $leaves] < 2} {
    continue
  }
  set point [centre [$iterm getInst]]
  set best {}
  foreach net $leaves leaf_point $points {
    set name [$net getName]
    if {[dict exists $leaf_loads $name] && [dict get $leaf_loads $name] >= $leaf_room} {
      continue
    }
    set gap [distance $point $leaf_point]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq {} || [lindex $best 0] eq [$iterm getNet]} {
    continue
  }
  $iterm disconnect
  $iterm connect [lindex $best 0]
  dict incr leaf_loads [[lindex $best 0] getName]
  incr moved_to_leaves
}

# Scan chains as they stand, from each scan input
proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
      set step [scan_next $net]
      if {![llength $step]} {
        error "eco: scan chain $chain breaks after [llength $members] cells"
      }
      set target [lindex $step 0]
      if {[string match *dbBTerm* $target]} {
        if {[$target getName] ne "scan_out\[$chain\]"} {
          error "eco: scan chain $chain ends at [$target getName]"
        }
        break
      }
      set inst [$target getInst]
      lappend members $inst
      if {[llength $members] > 100000} {
        error "eco: scan chain $chain loops"
      }
      set net [output_net $inst]
    }
    lappend chains $members
  }
  return $chains
}

# New scan flops go in after the nearest flop of their own domain whose successor is in that domain too,
# in a chain that still has room, so no lockup latch is needed.
set chains [trace_chains]
set chain_of {}
set flop_total [llength $new_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach inst [lindex $chains $chain] {
    dict set chain_of [$inst getName] $chain
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flop_total
    }
  }
}
set chain_room [expr {int(ceil($flop_total / double($scan_chains)))}]
set chain_lengths [lmap members $chains {
  llength [lmap inst $members { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]
}]
set candidates {}
foreach members $chains {
  foreach inst $members {
    set parent [regsub {[./][^./]*$} [$inst getName] {}]
    if {[$inst findITerm SCD] eq "NULL" || [regexp $synchronizer_pattern [lindex [split $parent ./] end]]} {
      continue
    }
    lappend candidates [list $inst [centre $inst] [clock_root [$inst findITerm CLK]]]
  }
}
set stitched 0
foreach flop $new_flops {
  set domain [clock_root [$flop findITerm CLK]]
  set point [centre $flop]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate inst place candidate_domain
    if {$candidate_domain eq $domain} {
      lappend ranked [list [distance $point $place] $inst]
    }
  }
  set done 0
  foreach pair [lsort -integer -index 0 $ranked] {
    set previous [lindex $pair 1]
    set chain [dict get $chain_of [$previous getName]]
    if {[lindex $chain_lengths $chain] >= $chain_room} {
      continue
    }
    set step [scan_next [output_net $previous]]
    set target [lindex $step 0]
    if {![llength $step] || [string match *dbBTerm* $target]} {
      continue
    }
    set successor [$target getInst]
    if {[$target getMTerm] eq "NULL" || [[$target getMTerm] getName] ne "SCD"
        || [clock_root [$successor findITerm CLK]] ne $domain} {
      continue
    }
    $target disconnect
    $target connect [output_net $flop]
    [$flop findITerm SCD] connect [lindex $step 2]
    dict set chain_of [$flop getName] $chain
    lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
    incr stitched
    set done 1
    break
  }
  if {!$done} {
    error "eco: no place in a scan chain for [$flop getName]"
  }
}

# Legal places for the new cells only
set placed_at {}
foreach inst $new_insts {
  if {[$block findInst [$inst getName]] ne "NULL"} {
    dict set placed_at [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  if {[$block findInst [$inst getName]] eq $inst} {
    $inst setPlacementStatus PLACED
  }
}
set moves {}
dict for {name location} $placed_at {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend moves [distance $location [$inst getLocation]]
  }
}
set moves [lsort -integer $moves]
set placement_lines [list [format "new cells legalised: %d, displacement mean %.2f um, median %.2f um, largest %.2f um" \
  [llength $moves] [expr {[tcl::mathop::+ 0 {*}$moves] / double(max(1, [llength $moves])) / $dbu}] \
  [expr {[lindex $moves [expr {[llength $moves] / 2}]] / double($dbu)}] [expr {[lindex $moves end] / double($dbu)}]]]

# Repair of the new cells on placement estimates, with the clock tree stage's margins. The base's cells
# are held untouched meanwhile, because on these estimates the repair resized thousands of them.
global_connect
estimate_parasitics -placement
set placed_lines [timing_lines]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
with_case_lifted {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
lappend restored_lines "base cells put back after repair: [restore_base_places]"
set repaired_lines [timing_lines]

# Only new, resized and moved cells move in legalisation, so the wires of all others stay valid.
proc reroute_changes {before_cells before_pins} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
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
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne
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
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  list $changed_insts [dict size $touched]
}
# Checks of the patched layout: scan chains as stitched (also written out), cells of the base that the round
# moved, resized or removed, and connectivity
proc layout_lines {} {
  set chains [trace_chains]
  set handle [open $::reports/scan_chains.txt w]
  puts $handle "# chain position instance clock"
  set lengths {}
  set unguarded 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set position 0
    set flops 0
    set previous_domain {}
    foreach inst [lindex $chains $chain] {
      set pin [expr {[$inst findITerm SCD] ne "NULL" ? "CLK" : "GATE_N"}]
      set domain [clock_root [$inst findITerm $pin]]
      puts $handle "$chain $position [string map {\\ {}} [$inst getName]] $domain"
      if {$pin eq "CLK"} {
        incr flops
        if {$previous_domain ne {} && $previous_domain ne $domain} {
          incr unguarded
        }
        set previous_domain $domain
      } else {
        set previous_domain {}
      }
      incr position
    }
    lappend lengths $flops
  }
  close $handle
  set scan_flops 0
  set open_inputs 0
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
    if {[regexp $::physical_cell_pattern [[$inst getMaster] getName]] || [is_diode $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        incr open_inputs
      }
    }
  }
  set undriven 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [net_driver $net] eq "NULL"
        && ![llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]]
        && [llength [$net getITerms]]} {
      incr undriven
    }
  }
  set moved 0
  set resized 0
  set gone 0
  dict for {name data} $::base_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      if {![regexp $::physical_cell_pattern [lindex $data 0]]} {
        incr gone
      }
    } elseif {[lindex $data 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[lindex $data 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  list "scan: chains of [join $lengths {, }] flops ([tcl::mathop::+ {*}$lengths] of $scan_flops),\
    $unguarded domain changes without a lockup latch" \
    "connectivity: $open_inputs open inputs, $undriven nets read without a driver" \
    "base cells: $moved moved, $resized resized, $gone removed"
}

# The summary is written at each step, so a run stopped in routing still leaves its figures.
set patch_handle [open $reports/patch.txt]
set summary [lmap line [split [string trim [read $patch_handle]] \n] { string cat "patch: " $line }]
close $patch_handle
lappend summary "layout: $removed_count registers removed, [llength $new_insts] cells added, $rewired pins rewired,\
  $swept cells of dead cones swept" \
  "layout: $leaf_buffers clock leaf buffers, $moved_to_leaves pins moved to buffer-tree leaves, $tie_count tie cells split off" \
  "scan: $stitched new flops stitched" {*}$restored_lines
foreach line $placed_lines {
  lappend summary "placed, on estimates: $line"
}
foreach line $repaired_lines {
  lappend summary "placed and repaired, on estimates: $line"
}

lassign [reroute_changes $base_cells $base_pins] changed_insts touched_nets
lassign [route_overflow $reports/congestion.rpt] overflow overflow_edges
check_placement
dict for {name values} [area_densities $base_cells] {
  lassign $values density added
  lappend placement_lines [format "density %-18s %.1f %% from %.1f %%, new cells %.1f %%%s" $name \
    [expr {100.0 * $density}] [expr {100.0 * [lindex [dict get $base_densities $name] 0]}] [expr {100.0 * $added}] \
    [expr {$density >= $region_density_limit ? "  over the limit" : ""}]]
}
lassign [utilization] cell_area used
lappend summary {*}$placement_lines \
  [format "utilization %.2f %% from %.2f %%, cell area %.0f um2" [expr {100.0 * $used}] \
    [expr {100.0 * $base_utilization}] $cell_area] \
  "ECO round: $changed_insts cells new, resized or moved, $touched_nets nets routed again" \
  "global route overflow $overflow on $overflow_edges gcell edges" {*}[layout_lines]
write_summary $reports/summary.txt $summary

set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp $physical_cell_pattern [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
if {[info exists ::env(ECO_GROUTE_ONLY)]} {
  write_db $reports/groute.odb
  write_verilog -remove_cells $physical_masters $reports/groute.v
  exit
}

# Routes. The database is saved after each route and before extraction, which drops the router's patches.
# A route left with a few violations gets one more call, which goes on from its wires. Antennas are
# repaired only on a clean route: a route still left with violations is stopped there and reported.
set route_retry_limit 100
proc route_and_save {} {
  repair_antennas $::diode_cell -iterations 5 -ratio_margin $::antenna_margin
  filler_placement $::filler_cells
  global_connect
  detailed_route -output_drc $::reports/drc.rpt -droute_end_iter $::droute_end_iter -bottom_routing_layer met1 \
    -top_routing_layer met4 -verbose 1
  set violations [router_violations $::reports/drc.rpt]
  if {$violations > 0 && $violations < $::route_retry_limit} {
    lappend ::summary "detailed route left $violations violations; one more call"
    detailed_route -output_drc $::reports/drc.rpt -droute_end_iter $::droute_end_iter -bottom_routing_layer met1 \
      -top_routing_layer met4 -verbose 1
    set violations [router_violations $::reports/drc.rpt]
  }
  if {$violations == 0} {
    set antennas [route_with_antenna_repair $::reports]
    set violations [router_violations $::reports/drc.rpt]
  } else {
    global_connect
    set antennas [check_antennas -report_file $::reports/antenna.rpt]
  }
  write_db $::reports/eco.odb
  write_def $::reports/eco.def
  list $violations $antennas
}
lassign [route_and_save] violations antennas
lappend summary "first route: router violations $violations, antenna violations $antennas"

# Repair rounds on the extracted routes, as in the base's ECO stage, until timing and limits are met or a
# round gains less than 20 ps
set repair_rounds 3
set previous_slack {}
set timed 1
for {set round 1} {1} {incr round} {
  if {[catch {extract_corners $reports}]} {
    lappend summary "not timed: extraction refused the route"
    set timed 0
    break
  }
  foreach line [timing_lines] {
    lappend summary "after route [expr {$round - 1}]: $line"
  }
  write_summary $reports/summary.txt $summary
  set setup_slack [worst_slack -max -scene ss]
  set hold_slack [worst_slack -min -scene ff]
  set limits_broken [tcl::mathop::+ {*}[limit_violations]]
  if {$violations > 0} {
    lappend summary "stopped: the route is not clean, so no repair round"
    break
  }
  if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $limits_broken == 0} {
    break
  }
  if {$round > $repair_rounds} {
    lappend summary "stopped after $repair_rounds repair rounds"
    break
  }
  if {$previous_slack ne {} && $setup_slack < $previous_slack + 0.02 && $hold_slack >= 0.0} {
    lappend summary "stopped: repair round [expr {$round - 1}] gained less than 20 ps"
    break
  }
  set previous_slack $setup_slack
  lassign [layout_snapshot] round_cells round_pins
  remove_fillers
  global_route -start_incremental
  with_case_lifted {
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  }
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin 0.0
  lassign [reroute_changes $round_cells $round_pins] round_insts round_nets
  lappend summary "repair round $round: $round_insts cells new, resized or moved, $round_nets nets routed again"
  lassign [route_and_save] violations antennas
}
check_placement
write_verilog -remove_cells $physical_masters $reports/eco.v
if {$timed} {
  write_timing_reports $reports
}

lassign [utilization] cell_area used
lappend summary {*}[layout_lines] \
  [format "utilization %.2f %% from %.2f %%, cell area %.0f um2" [expr {100.0 * $used}] \
    [expr {100.0 * $base_utilization}] $cell_area] \
  "router violations $violations" "antenna violations $antennas" \
  {*}[clock_arrival_lines ss] {*}[clock_arrival_lines ff]
if {$timed} {
  foreach line [timing_lines] {
    lappend summary "final: $line"
  }
}
write_summary $reports/summary.txt $summary
