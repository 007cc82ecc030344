# Abstract of the final layout: li1 to met4 closed over the outline, met5 closed only on the block's own shapes
read_db $::env(RESULTS)/final/final.odb
set abstract $::env(ABSTRACT)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set closed_layers {li1 met1 met2 met3 met4}
set open_layer met5

proc microns {value} {
  string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .
}

# Every met5 shape goes to its supply net or to the obstruction.
set shapes [dict create obstruction {}]
proc keep {owner box} {
  if {[[$box getTechLayer] getName] eq $::open_layer} {
    dict lappend ::shapes $owner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
set supply_nets [lsort $supply_nets]
foreach net_name $supply_nets {
  dict set shapes $net_name {}
}

# Special wiring, vias included
foreach net [$block getNets] {
  set owner [expr {[$net getName] in $supply_nets ? [$net getName] : "obstruction"}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          keep $owner $part
        }
      } else {
        keep $owner $box
      }
    }
  }
}

# Signal wiring, which the router keeps to met1 to met4
set wire_shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set owner [expr {[$net getName] in $supply_nets ? [$net getName] : "obstruction"}]
  $wire_shapes begin $wire
  while {[$wire_shapes next $wire_shape]} {
    if {![$wire_shape isVia]} {
      keep $owner $wire_shape
      continue
    }
    set via [$wire_shape getTechVia]
    if {$via eq "NULL"} {
      set via [$wire_shape getVia]
    }
    lassign [$wire_shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq $open_layer} {
        dict lappend shapes $owner [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}

# The supply pins. A signal pin on met5 would stay the pin that write_abstract_lef gives it.
set supply_pins {}
foreach bterm [$block getBTerms] {
  set net_name [[$bterm getNet] getName]
  if {$net_name ni $supply_nets} {
    continue
  }
  lappend supply_pins [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      keep $net_name $box
    }
  }
}

# Macros, block obstructions and fill
set met5_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set boxes [lmap box $boxes {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $open_layer} continue
      set box
    }]
    if {[llength $boxes]} {
      dict set met5_masters [$master getName] $boxes
    }
  }
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $met5_masters $master_name]} {
    continue
  }
  set transform [$inst getTransform]
  foreach box [dict get $met5_masters $master_name] {
    set rect [$box getBox]
    $transform apply $rect
    dict lappend shapes obstruction [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  keep obstruction [$obstruction getBBox]
}
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq $open_layer} {
    set rect [$fill getRect]
    dict lappend shapes obstruction [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# A shape that lies inside a larger one of the same owner, such as a via's met5 on its strap, is left out.
proc outer_shapes {boxes} {
  set by_area [lsort -decreasing -integer -index 0 [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {($x2 - $x1) * ($y2 - $y1)}] $box
  }]]
  set kept {}
  foreach item $by_area {
    lassign [lindex $item 1] x1 y1 x2 y2
    set inside 0
    foreach outer $kept {
      lassign $outer ox1 oy1 ox2 oy2
      if {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept [lindex $item 1]
    }
  }
  lsort -integer -index 1 [lsort -integer -index 0 $kept]
}
dict for {owner boxes} $shapes {
  dict set shapes $owner [outer_shapes $boxes]
}

proc rect {box} {
  lassign $box x1 y1 x2 y2
  return "RECT  [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# Supply pins and obstructions as they replace those of write_abstract_lef
set supply_lines {}
foreach net_name $supply_nets {
  set use [expr {[[$block findNet $net_name] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  if {![llength [dict get $shapes $net_name]]} {
    error "abstract: supply net $net_name has no $open_layer"
  }
  lappend supply_lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER $open_layer ;"
  foreach box [dict get $shapes $net_name] {
    lappend supply_lines "        [rect $box]"
  }
  lappend supply_lines "    END" "  END $net_name"
}
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstruction_lines [list "  OBS"]
foreach layer $closed_layers {
  lappend obstruction_lines "    LAYER $layer ;" "     [rect $die_box]"
}
if {[llength [dict get $shapes obstruction]]} {
  lappend obstruction_lines "    LAYER $open_layer ;"
  foreach box [dict get $shapes obstruction] {
    lappend obstruction_lines "     [rect $box]"
  }
}
lappend obstruction_lines "  END"

# Signal pins, header and size from write_abstract_lef. Its supply pins are the pins' own boxes, which
# repeat the straps and their ends on the edges, and are replaced along with its obstructions.
set full_abstract $abstract.full
write_abstract_lef -bloat_occupied_layers $full_abstract
set handle [open $full_abstract]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
file delete $full_abstract

set skip_to ""
set sized 0
set replaced 0
set output {}
foreach line $lines {
  if {$skip_to ne ""} {
    if {$line eq $skip_to} {
      set skip_to ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin_name] && ($pin_name in $supply_pins || $pin_name in $supply_nets)} {
    set skip_to "  END $pin_name"
    continue
  }
  if {[regexp {^  ORIGIN } $line]} {
    continue
  }
  if {[regexp {^  SIZE } $line]} {
    lappend output "  ORIGIN [microns [expr {-[$die xMin]}]] [microns [expr {-[$die yMin]}]] ;" \
      "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
    set sized 1
    continue
  }
  if {$line eq "  OBS" || ($line eq "END $design" && !$replaced)} {
    lappend output {*}$supply_lines {*}$obstruction_lines
    set replaced 1
    if {$line eq "  OBS"} {
      set skip_to "  END"
      continue
    }
  }
  lappend output $line
}
if {!$sized || !$replaced} {
  error "abstract: write_abstract_lef gave no SIZE or no end of MACRO $design"
}
set handle [open $abstract w]
puts $handle [join $output \n]
close $handle

# Strap widths, pitch and the gaps that a chip can route in, for the integration notes
set straps {}
set pieces {}
foreach owner [dict keys $shapes] {
  foreach box [dict get $shapes $owner] {
    lassign $box x1 y1 x2 y2
    if {$x1 <= [$die xMin] && $x2 >= [$die xMax]} {
      lappend straps [list $y1 $y2 $owner]
    } else {
      lappend pieces [list $x1 $y1 $x2 $y2 $owner]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
puts "abstract: $open_layer shapes, [join [lmap owner [dict keys $shapes] {
  format "%s %d" $owner [llength [dict get $shapes $owner]]
}] {, }]"

proc tally {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts [microns $value]
  }
  join [lmap {value count} [lsort -stride 2 -real -index 0 $counts] {format "%s um (%d)" $value $count}] ", "
}
set widths [lmap strap $straps {expr {[lindex $strap 1] - [lindex $strap 0]}}]
set pitches {}
set gaps {}
set previous {}
foreach strap $straps {
  if {[llength $previous]} {
    lappend pitches [expr {[lindex $strap 0] - [lindex $previous 0]}]
    lappend gaps [expr {[lindex $strap 0] - [lindex $previous 1]}]
  }
  set previous $strap
}
if {[llength $straps]} {
  puts "abstract: [llength $straps] straps across the die, widths [tally $widths], pitch [tally $pitches]"
  foreach net_name $supply_nets {
    set first [lsearch -inline -index 2 $straps $net_name]
    if {[llength $first]} {
      puts "abstract: first $net_name strap at y = [microns [lindex $first 0]] to [microns [lindex $first 1]] um"
    }
  }
  puts "abstract: gaps between straps [tally $gaps], [microns [expr {[lindex $straps 0 0] - [$die yMin]}]] um\
    from the south edge to the first strap, [microns [expr {[$die yMax] - [lindex $straps end 1]}]] um from the\
    last strap to the north edge"
}
# Each piece with the nearest met5 below and above it over its own width, or the die edge
set all_shapes [concat [lmap strap $straps {
  list [$die xMin] [lindex $strap 0] [$die xMax] [lindex $strap 1] [lindex $strap 2] strap
}] [lmap piece $pieces {concat $piece piece}]]
foreach piece $pieces {
  lassign $piece x1 y1 x2 y2 owner
  set below [list [$die yMin] "the south edge"]
  set above [list [$die yMax] "the north edge"]
  foreach other $all_shapes {
    lassign $other ox1 oy1 ox2 oy2 other_owner kind
    if {$ox1 >= $x2 || $ox2 <= $x1} {
      continue
    }
    if {$oy2 <= $y1 && $oy2 >= [lindex $below 0]} {
      set below [list $oy2 "the $other_owner $kind"]
    }
    if {$oy1 >= $y2 && $oy1 <= [lindex $above 0]} {
      set above [list $oy1 "the $other_owner $kind"]
    }
  }
  puts "abstract: $owner piece x = [microns $x1] to [microns $x2] um, y = [microns $y1] to [microns $y2] um,\
    [microns [expr {$y1 - [lindex $below 0]}]] um above [lindex $below 1],\
    [microns [expr {[lindex $above 0] - $y2}]] um below [lindex $above 1]"
}
puts "abstract: wrote $abstract"
