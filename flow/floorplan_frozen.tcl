# Floorplan stage of the final revision, in the base revision's floorplan
source [file join [file dirname [info script]] setup.tcl]
file mkdir $results/floorplan

# Read the DEF written beside the start database, because a second database cannot be opened next to
# the design.
if {![info exists ::env(FLOORPLAN_START)] || $::env(FLOORPLAN_START) eq ""} {
  error "floorplan: FLOORPLAN_START names no floorplan to start from"
}
set start_def [file rootname $::env(FLOORPLAN_START)].def
if {![file exists $start_def]} {
  error "floorplan: no floorplan DEF $start_def beside the start $::env(FLOORPLAN_START)"
}

# Statements of the wanted DEF sections, each on one line. The lines ahead of the first section count as
# the section "head".
proc def_statements {path wanted} {
  set sections [dict create]
  set section head
  set statement {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set text [string trim $line]
    if {$text eq "" || $text eq "END DESIGN"} {
      continue
    }
    if {$section eq "head" && [regexp {^([A-Z]+)( +\d+ *;)?$} $text -> name]} {
      set section $name
      continue
    }
    if {$section ne "head" && $text eq "END $section"} {
      set section head
      continue
    }
    if {$section ne "head" && $section ni $wanted} {
      continue
    }
    lappend statement $text
    if {[string index $text end] eq ";"} {
      dict lappend sections $section [join $statement " "]
      set statement {}
    }
  }
  close $handle
  foreach section [concat head $wanted] {
    if {![dict exists $sections $section]} {
      dict set sections $section {}
    }
  }
  return $sections
}

proc statement_master {statement} {
  regexp {^- \S+ (\S+)} $statement -> master
  return $master
}

proc is_macro {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  expr {$master ne "NULL" && [$master isBlock]}
}

# Items of the first list that the second lacks
proc missing_from {items others} {
  set seen [dict create]
  foreach item $others {
    dict set seen $item 1
  }
  lmap item $items { expr {[dict exists $seen $item] ? [continue] : $item} }
}

# Scan flop and npc.2 twin swaps, as in the base revision
source [file join $flow_dir scan_swap.tcl]

set db [ord::get_db]
foreach {from to} $npc_twins {
  set twin [$db findMaster $to]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $twin
      incr count
    }
  }
  puts "floorplan: $count cells of $from now $to"
}

# Copy the die, rows, tracks, macros with halos, signal pins and blockages from the start. Leave its nets
# out, because the DEF reader would connect any input pin left open here to the start net of the same
# name. Standard cells, taps and the grid are rebuilt below.
set start [def_statements $start_def {COMPONENTS PINS BLOCKAGES REGIONS}]
set frame_macros {}
foreach statement [dict get $start COMPONENTS] {
  if {[is_macro [statement_master $statement]]} {
    lappend frame_macros $statement
  }
}
set frame_pins [lsearch -all -inline -not [dict get $start PINS] {* + SPECIAL *}]

set frame $results/floorplan/start_frame.def
set handle [open $frame w]
puts $handle [join [dict get $start head] \n]
foreach {section statements} [list COMPONENTS $frame_macros PINS $frame_pins \
    BLOCKAGES [dict get $start BLOCKAGES] REGIONS [dict get $start REGIONS]] {
  if {[llength $statements]} {
    puts $handle "$section [llength $statements] ;"
    puts $handle [join $statements \n]
    puts $handle "END $section"
  }
}
puts $handle "END DESIGN"
close $handle

read_def -floorplan_initialize $frame
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check that each macro and port was placed
set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] macros have no place in $start_def: $unplaced"
}
set pinless {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend pinless [$bterm getName]
  }
}
if {[llength $pinless]} {
  error "floorplan: [llength $pinless] ports have no pin in $start_def: $pinless"
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f), %d rows, %d macros and %d pins\
  from %s" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [llength [$block getRows]] [llength $frame_macros] [llength $frame_pins] $start_def]

# Taps, on rows that are already cut round the halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file join $flow_dir spares.tcl]

# Utilization, standard cells and taps over the core less the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {fill|decap} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%% with the taps" \
  $cell_area $macro_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Power grid
source [file join $flow_dir pdn.tcl]

write_def $results/floorplan/floorplan.def

# Compare the written floorplan with the start (die, rows, tracks, pins, macros with halos, blockages,
# taps, grid wires and vias). Taps are compared by master and place only, because another netlist may
# number them differently.
proc floorplan_items {path} {
  set sections [def_statements $path {VIAS COMPONENTS PINS BLOCKAGES SPECIALNETS}]
  set items [dict create die {} rows {} tracks {} macros {} taps {}]
  foreach statement [dict get $sections head] {
    foreach {kind keyword} {die DIEAREA rows ROW tracks TRACKS} {
      if {[string match "$keyword *" $statement]} {
        dict lappend items $kind $statement
      }
    }
  }
  foreach statement [dict get $sections COMPONENTS] {
    set master [statement_master $statement]
    if {$master eq $::tap_cell} {
      regexp {^- \S+ (.*)$} $statement -> place
      dict lappend items taps $place
    } elseif {[is_macro $master]} {
      dict lappend items macros $statement
    }
  }
  foreach {kind section} {pins PINS blockages BLOCKAGES vias VIAS "grid wires" SPECIALNETS} {
    dict set items $kind [dict get $sections $section]
  }
  return $items
}

set wanted [floorplan_items $start_def]
set built [floorplan_items $results/floorplan/floorplan.def]
set differences {}
dict for {kind statements} $wanted {
  set here [lsort [dict get $built $kind]]
  set there [lsort $statements]
  if {$here eq $there} {
    continue
  }
  set only_there [missing_from $there $here]
  set only_here [missing_from $here $there]
  lappend differences [format "%s: %d in the start only, such as {%.120s}, %d here only, such as {%.120s}" \
    $kind [llength $only_there] [lindex $only_there 0] [llength $only_here] [lindex $only_here 0]]
}
if {[llength $differences]} {
  file rename -force $results/floorplan/floorplan.def $results/floorplan/floorplan_differs.def
  error "floorplan: the floorplan differs from $start_def in\n  [join $differences "\n  "]"
}
puts "floorplan: die, rows, tracks, [llength [dict get $built pins]] pins, [llength [dict get $built macros]] macros,\
  [llength [dict get $built blockages]] blockages, [llength [dict get $built taps]] taps and the grid as in the start"

write_db $results/floorplan/floorplan.odb
