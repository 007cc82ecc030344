# Spare cell groups, placed and fixed on the standard-cell rows after the taps
#
# Groups stand on a square grid and are then added wherever a row lies farther than the reach from every
# group. Each group is packed into free sites of the rows nearest its point. Its tie cell stands between
# two of its own inverters, one site from each, because the tie cell breaks a spacing rule of the kit
# beside some cells and the placer keeps that site free around it.
source [file join $flow_dir areas.tcl]

proc spare_um {value} {
  expr {double($value) / $::dbu}
}

# Rows, each with its occupied spans in database units, and the rows of each height
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [dict create x1 [$box xMin] x2 [$box xMax] y1 [$box yMin] y2 [$box yMax] \
    site [[$row getSite] getWidth] orient [$row getOrient] taken {}]
}
set rows_at [dict create]
for {set index 0} {$index < [llength $spare_rows]} {incr index} {
  dict lappend rows_at [dict get [lindex $spare_rows $index] y1] $index
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} {
    continue
  }
  foreach index [dict get $rows_at [$box yMin]] {
    set row [lindex $spare_rows $index]
    if {[$box xMin] < [dict get $row x2] && [$box xMax] > [dict get $row x1]} {
      dict lappend row taken [list [$box xMin] [$box xMax]]
      lset spare_rows $index $row
    }
  }
}

# Standard-cell locations: a point every sample step along every fourth row
set spare_sample_step 10.0
set samples {}
for {set index 0} {$index < [llength $spare_rows]} {incr index 4} {
  set row [lindex $spare_rows $index]
  set y [spare_um [expr {([dict get $row y1] + [dict get $row y2]) / 2}]]
  for {set x [expr {[spare_um [dict get $row x1]] + $spare_sample_step / 2}]} {$x < [spare_um [dict get $row x2]]} \
    {set x [expr {$x + $spare_sample_step}]} {
    lappend samples [list $x $y]
  }
}

proc nearest_sample {x y samples} {
  set best {}
  set best_distance Inf
  foreach sample $samples {
    lassign $sample sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Grid points that lie near rows, moved onto the nearest row location
set group_points {}
lassign $core_box core_x0 core_y0 core_x1 core_y1
for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
    lassign [nearest_sample $x $y $samples] sample distance
    if {$distance <= $spare_pitch / 2} {
      lappend group_points $sample
    }
  }
}
set grid_groups [llength $group_points]

# Each location farther than the reach from every group gets a group of its own, taken in row order
proc uncovered {samples points reach} {
  set left {}
  foreach sample $samples {
    lassign $sample sx sy
    set covered 0
    foreach point $points {
      lassign $point px py
      if {hypot($px - $sx, $py - $sy) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}
set left [uncovered $samples $group_points $spare_reach]
while {[llength $left]} {
  lappend group_points [lindex $left 0]
  set left [uncovered $left [lrange $group_points end end] $spare_reach]
}

# Free spans of a row, as {start end} pairs in database units
proc free_spans {row} {
  set spans {}
  set start [dict get $row x1]
  foreach taken [lsort -integer -index 0 [dict get $row taken]] {
    lassign $taken x1 x2
    if {$x1 > $start} {
      lappend spans [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < [dict get $row x2]} {
    lappend spans [list $start [dict get $row x2]]
  }
  return $spans
}

# Lowest site origin in a span from which a run of cells of the given total width fits nearest to x
proc place_run {row width x} {
  set site [dict get $row site]
  set best {}
  foreach span [free_spans $row] {
    lassign $span x1 x2
    set first [expr {[dict get $row x1] + int(ceil(double($x1 - [dict get $row x1]) / $site)) * $site}]
    set last [expr {$x2 - $width}]
    if {$last < $first} {
      continue
    }
    set want [expr {[dict get $row x1] + round(double($x - $width / 2 - [dict get $row x1]) / $site) * $site}]
    set origin [expr {min(max($want, $first), $first + ($last - $first) / $site * $site)}]
    if {$best eq {} || abs($origin - $x) < abs($best - $x)} {
      set best $origin
    }
  }
  return $best
}

# Cells and nets of the groups
set spare_masters {}
foreach {cell count} $spare_group {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} {
    error "spares: no cell sky130_fd_sc_hd__$cell"
  }
  dict set spare_masters $cell $master
}
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
# The tie cell goes between the two inverters, and the rest follows largest first.
set order [list inv_2 tie inv_2]
set rest {}
foreach {cell count} $spare_group {
  for {set copy 0} {$copy < $count - ($cell eq "inv_2" ? 2 : 0)} {incr copy} {
    lappend rest $cell
  }
}
lappend order {*}[lsort -command {apply {{a b} {
  expr {[[dict get $::spare_masters $b] getWidth] - [[dict get $::spare_masters $a] getWidth]}
}}} $rest]

set table [open $results/floorplan/spares.txt w]
set group 0
foreach point $group_points {
  lassign $point gx gy
  set name [format "%sg%02d" $spare_prefix $group]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]

  # Rows by distance from the point, then each cell into the nearest free sites, the first three as one run
  set x [expr {round($gx * $dbu)}]
  set y [expr {round($gy * $dbu)}]
  set near [lsort -real -index 0 [lmap index [lsearch -all $spare_rows *] {
    set row [lindex $spare_rows $index]
    set distance [expr {abs(([dict get $row y1] + [dict get $row y2]) / 2 - $y) \
      + max(0, [dict get $row x1] - $x, $x - [dict get $row x2]) / 4}]
    list $distance $index
  }]]
  set copies [dict create]
  set cells {}
  set runs [list [lrange $order 0 2] {*}[lmap cell [lrange $order 3 end] { list $cell }]]
  foreach run $runs {
    set masters [lmap cell $run { expr {$cell eq "tie" ? $tie_master : [dict get $spare_masters $cell]} }]
    set padding [expr {"tie" in $run ? 2 * [dict get [lindex $spare_rows 0] site] : 0}]
    set width [expr {[tcl::mathop::+ {*}[lmap master $masters { $master getWidth }]] + $padding}]
    set placed 0
    foreach entry [lrange $near 0 15] {
      set index [lindex $entry 1]
      set row [lindex $spare_rows $index]
      set origin [place_run $row $width $x]
      if {$origin eq {} || abs($origin - $x) > round($spare_pitch / 4 * $dbu)} {
        continue
      }
      foreach cell $run master $masters {
        set gap [expr {$cell eq "tie" ? [dict get $row site] : 0}]
        set origin [expr {$origin + $gap}]
        set copy [expr {[dict exists $copies $cell] ? [dict get $copies $cell] : 0}]
        dict incr copies $cell
        set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $name $cell $copy]]
        $inst setOrient [dict get $row orient]
        $inst setLocation $origin [dict get $row y1]
        $inst setPlacementStatus FIRM
        dict lappend row taken [list $origin [expr {$origin + [$master getWidth]}]]
        set origin [expr {$origin + [$master getWidth] + $gap}]
        lappend cells $inst
      }
      lset spare_rows $index $row
      set placed 1
      break
    }
    if {!$placed} {
      error "spares: no room for [join $run {, }] near ($gx, $gy)"
    }
  }

  # Inputs tied inactive: the flop's reset and set high, every other input low. Outputs stay open.
  foreach inst $cells {
    set master [$inst getMaster]
    if {$master eq $tie_master} {
      [$inst findITerm LO] connect $low
      [$inst findITerm HI] connect $high
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      $iterm connect [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} ? $high : $low}]
    }
    # Only the gates are marked. The layout tool's notes say that a marked flop stops the clock tree
    # builder, which we have not tried, and no change has used a spare flop yet.
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  set box [[lindex $cells 0] getBBox]
  puts $table [format "%s %.2f %.2f %s %s" $name [spare_um [$box xMin]] [spare_um [$box yMin]] \
    [string map {" " _} [area_of $gx $gy]] [join [lmap inst $cells { [$inst getMaster] getName }] ,]]
  incr group
}
close $table

# Coverage: the farthest row location from its nearest group
set farthest 0.0
foreach sample $samples {
  lassign $sample sx sy
  set nearest Inf
  foreach point $group_points {
    lassign $point px py
    set nearest [expr {min($nearest, hypot($px - $sx, $py - $sy))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: %d groups of %d cells (%d on the %.0f um grid), farthest row location %.1f um from a group" \
  $group [llength $order] $grid_groups $spare_pitch $farthest]
