# Floorplan stage
source [file join [file dirname [info script]] setup.tcl]
file mkdir $results/floorplan

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# SRAM top edges on the kit's grid, nearest to y, at or below it, at or above it
proc sram_top_nearest {y} {
  expr {round(($y - $::sram_top_offset) / $::sram_grid_step) * $::sram_grid_step + $::sram_top_offset}
}

proc sram_top_at_or_below {y} {
  expr {floor(($y - $::sram_top_offset) / $::sram_grid_step + 1e-9) * $::sram_grid_step + $::sram_top_offset}
}

proc sram_top_at_or_above {y} {
  expr {ceil(($y - $::sram_top_offset) / $::sram_grid_step - 1e-9) * $::sram_grid_step + $::sram_top_offset}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# The scan flops are part of the area that the outline is sized for.
source [file join $flow_dir scan_swap.tcl]

# Cells whose implant breaks the kit's npc.2 spacing beside common neighbours, decap included, take a
# twin of the same outline.
foreach {from to} $npc_twins {
  set twin [[ord::get_db] findMaster $to]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $twin
      incr count
    }
  }
  puts "floorplan: $count cells of $from now $to"
}

# Macros by instance, in the order of their names. The derivative has one master for all nine RAMs.
set db [ord::get_db]
set hist_rams {}
set window_rams {}
set template_rams {}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
foreach name [lsort -dictionary $macro_names] {
  set inst [$block findInst $name]
  switch -glob -- $name {
    u_ch?.u_hist_ram.* { lappend hist_rams $inst }
    u_ch?.u_window_ram.* { lappend window_rams $inst }
    u_template_ram.* { lappend template_rams $inst }
  }
}
if {[llength $hist_rams] != 4 || [llength $window_rams] != 4 || [llength $template_rams] != 1} {
  error "floorplan: expected 4 histogram, 4 window and 1 template SRAM, found\
    [llength $hist_rams], [llength $window_rams] and [llength $template_rams]"
}
lassign $hist_rams hist0 hist1 hist2 hist3
set template [lindex $template_rams 0]

set hist_master [$hist0 getMaster]
set small_master [$template getMaster]
set hist_width [um [$hist_master getWidth]]
set hist_height [um [$hist_master getHeight]]
set small_width [um [$small_master getWidth]]
set small_height [um [$small_master getHeight]]
set macro_area [expr {4 * $hist_width * $hist_height + 5 * $small_width * $small_height}]

# Standard-cell area, scan flops, clock gates and taps included, fill and decap not
proc standard_cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set cell_area [standard_cell_area]

# Taps come after the outline, one per two tap distances in each row
set tap_width [um [[$db findMaster $tap_cell] getWidth]]
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set free_area [expr {$cell_area * (1.0 + $placement_growth) / ($utilization - $tap_share)}]
set core_area [expr {$free_area + $macro_area}]

# The die is the 3:2 rectangle, so the core's width is ratio * (height + 2 margins) - 2 margins.
set linear [expr {2.0 * $die_margin * ($aspect_ratio - 1.0)}]
set core_height_goal [expr {(-$linear + sqrt($linear ** 2 + 4.0 * $aspect_ratio * $core_area)) / (2.0 * $aspect_ratio)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, core height goal %.1f um" \
  $cell_area $macro_area $core_area $core_height_goal]

# Site and track grid
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

set track_grid {}
set handle [open $tracks_file]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 4} {
    lassign $line layer axis offset pitch
    dict set track_grid $layer $axis [list $offset $pitch]
  }
}
close $handle

# Core edges: rows start on a multiple of the row height. The south row stands on the core's bottom edge
# and the north row under its top edge, each as near flush as the SRAM grid allows without leaving the
# core, so the bottom margin and the row count are picked among a few candidates. What is left between a
# macro and the core's edge lies in the halo, where no row stays.
set best_error {}
set lowest [snap_up $die_margin $row_height]
for {set y $lowest} {$y < $lowest + $sram_grid_step} {set y [expr {$y + $row_height}]} {
  set error [expr {[sram_top_at_or_above [expr {$y + $hist_height}]] - $hist_height - $y}]
  if {$best_error eq {} || $error < $best_error - 1e-6} {
    set best_error $error
    set core_y0 $y
  }
}
set south_top [sram_top_at_or_above [expr {$core_y0 + $hist_height}]]
set south_y [expr {$south_top - $hist_height}]

# Rows above a height, up to the core's top edge
proc rows_above {y} {
  expr {$::core_y1 - $::core_y0 - ceil(($y - $::core_y0) / $::row_height - 1e-9) * $::row_height}
}

if {[info exists channel_street1]} {
  # Outline from the channels. The middle row's four windows, their gaps and the west strip give the
  # width, and the two streets' heights the middle row's and the north row's places. The template's top
  # edge sets the core's top, with its strip of rows above it and the north row's top within the halo.
  set middle_top [sram_top_at_or_above [expr {$south_top + $channel_street2 + $small_height}]]
  set template_top [sram_top_at_or_above [expr {$middle_top + $channel_street1 + $small_height}]]
  set core_rows [expr {int(ceil(($template_top - $core_y0) / $row_height - 1e-9))}]
  while 1 {
    set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
    set north_top [sram_top_at_or_below $core_y1]
    if {$core_y1 - $north_top <= $macro_halo && $north_top >= $template_top - 1e-6
        && [rows_above [expr {$template_top + $macro_halo}]] >= $template_strip - 1e-6} {
      break
    }
    incr core_rows
  }
  set die_y1 [expr {max($core_y1, $north_top) + $die_margin}]
  set core_x0 [snap_up $die_margin $site_width]
  set core_width [expr {round(($channel_west_strip + 4 * ($small_width + $middle_row_gap)) / $site_width) * $site_width}]
  set core_x1 [expr {$core_x0 + $core_width}]
  set die_x1 [expr {$core_x1 + $die_margin}]
  set north_y [expr {$north_top - $hist_height}]
  set template_y [expr {$template_top - $small_height}]
  set middle_y [expr {$middle_top - $small_height}]
  set middle_centre [expr {($middle_y + $middle_top) / 2.0}]
} else {
  # Of the row counts that leave the north row's top edge within the halo below the core's, the one nearest
  # the goal. A fixed outline gives the goal, and the core takes the rows and sites inside it.
  if {[info exists block_outline]} {
    lassign $block_outline outline_width outline_height
    set goal_rows [expr {round(($outline_height - $die_margin - $core_y0) / $row_height)}]
  } else {
    set goal_rows [expr {round($core_height_goal / $row_height)}]
  }
  set core_rows {}
  for {set step 0} {$step <= 8 && $core_rows eq {}} {incr step} {
    foreach rows [list [expr {$goal_rows - $step}] [expr {$goal_rows + $step}]] {
      set top [expr {$core_y0 + $rows * $row_height}]
      if {$core_rows eq {} && $top - [sram_top_at_or_below $top] <= $macro_halo} {
        set core_rows $rows
      }
    }
  }
  if {$core_rows eq {}} {
    error "floorplan: no row count near $goal_rows puts the north row on the SRAM grid"
  }
  set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
  set north_top [sram_top_at_or_below $core_y1]
  set die_y1 [expr {max($core_y1, $north_top) + $die_margin}]
  set core_x0 [snap_up $die_margin $site_width]
  if {[info exists block_outline]} {
    set core_width [expr {round(($outline_width - $die_margin - $core_x0) / $site_width) * $site_width}]
  } else {
    set core_width [expr {round($core_area / ($core_y1 - $core_y0) / $site_width) * $site_width}]
  }
  set core_x1 [expr {$core_x0 + $core_width}]
  set die_x1 [expr {$core_x1 + $die_margin}]
  set north_y [expr {$north_top - $hist_height}]
  if {[info exists block_outline] && (abs($die_x1 - $outline_width) > 1e-3 || abs($die_y1 - $outline_height) > 1e-3)} {
    error [format "floorplan: die %.2f x %.2f um is not the block's outline %.2f x %.2f um" $die_x1 $die_y1 \
      $outline_width $outline_height]
  }

  # The template RAM's second port has its read data on the top edge, so the RAM stands low enough for a
  # strip of rows above it, where that port's capture register goes. A shorter strip gets no taps.
  set template_top $north_top
  while {[rows_above [expr {$template_top + $macro_halo}]] < $template_strip - 1e-6} {
    set template_top [expr {$template_top - $sram_grid_step}]
  }
  set template_y [expr {$template_top - $small_height}]

  # Middle row halfway between the edge rows, lowered to give street 1 the room that the separator needs
  set middle_top [sram_top_nearest [expr {($south_top + $north_y + $small_height) / 2.0 - $middle_row_shift}]]
  set middle_y [expr {$middle_top - $small_height}]
  set middle_centre [expr {($middle_y + $middle_top) / 2.0}]
}

# Rows of macros, east ends on the core's east edge
set hist_x(1) [expr {$core_x1 - $hist_width}]
if {[info exists template_west_end] && $template_west_end} {
  set hist_x(0) [expr {$hist_x(1) - $edge_row_gap - $hist_width}]
  set template_x [expr {$hist_x(0) - $template_west_gap - $small_width}]
  set north_west_x $template_x
} else {
  set template_x [expr {$hist_x(1) - $edge_row_gap - $small_width}]
  set hist_x(0) [expr {$template_x - $template_west_gap - $hist_width}]
  set north_west_x $hist_x(0)
}
set hist_x(3) [expr {$core_x1 - $hist_width}]
set hist_x(2) [expr {$hist_x(3) - $edge_row_gap - $hist_width}]
set window_x(3) [expr {$core_x1 - $middle_row_gap - $small_width}]
for {set index 2} {$index >= 0} {incr index -1} {
  set window_x($index) [expr {$window_x([expr {$index + 1}]) - $middle_row_gap - $small_width}]
}

# Stop if a row does not fit
set street1 [expr {$north_y - $middle_top}]
set street2 [expr {$middle_y - $south_top}]
foreach {what room least} [list \
  "north row" [expr {$north_west_x - $core_x0}] $min_pocket \
  "middle row" [expr {$window_x(0) - $core_x0}] $middle_row_gap \
  "south row" [expr {$hist_x(2) - $core_x0}] $min_pocket \
  "street 1" $street1 $min_street \
  "street 2" $street2 $min_street] {
  if {$room < $least} {
    error [format "floorplan: %s does not fit, %.1f um left where %.1f um are needed" $what $room $least]
  }
}

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f), streets %.1f and %.1f um" \
  $die_x1 $die_y1 $core_width [expr {$core_y1 - $core_y0}] $core_x0 $core_y0 $street1 $street2]
puts [format "floorplan: pockets %.1f um (north-west), %.1f um (south-west), west strip %.1f um" \
  [expr {$north_west_x - $core_x0}] [expr {$hist_x(2) - $core_x0}] [expr {$window_x(0) - $core_x0}]]
puts [format "floorplan: template RAM %.1f um below the core's top edge, %.2f um of rows above it, street 1 %.1f um under it" \
  [expr {$core_y1 - $template_top}] [rows_above [expr {$template_top + $macro_halo}]] [expr {$template_y - $middle_top}]]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
dict for {layer grid} $track_grid {
  lassign [dict get $grid X] x_offset x_pitch
  lassign [dict get $grid Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set first_row [lindex [$block getRows] 0]
if {abs([um [lindex [$first_row getOrigin] 1]] - $core_y0) > 0.001} {
  error "floorplan: rows start at [um [lindex [$first_row getOrigin] 1]] um, not at $core_y0 um"
}

# Macros, the south row mirrored so that port 0 of each edge row faces a street
set placements [list \
  $hist0 $hist_x(0) $north_y R0 \
  $template $template_x $template_y R0 \
  $hist1 $hist_x(1) $north_y R0 \
  $hist2 $hist_x(2) $south_y MX \
  $hist3 $hist_x(3) $south_y MX]
foreach window $window_rams index {0 1 2 3} {
  lappend placements $window $window_x($index) $middle_y R0
}
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
  set top [um [$box yMax]]
  set offset [expr {$top - [sram_top_nearest $top] + $sram_top_offset}]
  puts [format "floorplan: %-28s %s at (%.2f %.2f), top edge %.2f um above the grid" \
    [$inst getName] $orientation [um [$box xMin]] [um [$box yMin]] $offset]
}

# The narrow gaps of the edge rows carry routes only. Beside the template RAM they end at its halo, where the
# strip's rows begin. They reach down to the lowest row that the halos of both neighbours cut, because the
# row pieces that the halos leave between the RAMs are too short for a tap cell.
set gap_top [expr {min($template_top + $macro_halo, $core_y1)}]
set gap_bottom [expr {$core_y0 + ceil((max($template_y, $north_y) - $macro_halo - $row_height - $core_y0) / $row_height - 1e-9) * $row_height}]
if {[info exists template_west_end] && $template_west_end} {
  set gaps [list \
    [list [expr {$template_x + $small_width}] $gap_bottom $hist_x(0) $gap_top] \
    [list [expr {$hist_x(0) + $hist_width}] $gap_bottom $hist_x(1) $gap_top]]
} else {
  set gaps [list \
    [list [expr {$hist_x(0) + $hist_width}] $gap_bottom $template_x $gap_top] \
    [list [expr {$template_x + $small_width}] $gap_bottom $hist_x(1) $gap_top]]
}
lappend gaps [list [expr {$hist_x(2) + $hist_width}] $core_y0 $hist_x(3) $south_top]
foreach gap $gaps {
  create_blockage -region $gap
}

# The middle row's gaps carry the routes between the streets, so the placer leaves them to buffers.
for {set index 0} {$index < 3} {incr index} {
  create_blockage -soft -region [list [expr {$window_x($index) + $small_width}] $middle_y \
    $window_x([expr {$index + 1}]) $middle_top]
}
create_blockage -soft -region [list [expr {$window_x(3) + $small_width}] $middle_y $core_x1 $middle_top]

# Pins
set west_pins {}
set south_pins {}
set port_names [lmap bterm [$block getBTerms] { $bterm getName }]
proc ports_like {pattern {order -decreasing}} {
  set found [lsearch -all -inline -regexp $::port_names $pattern]
  lsort $order -dictionary $found
}

# Samples in channel order north to south
foreach channel {0 1 2 3} {
  lappend west_pins {*}[ports_like "^adc_ch${channel}_data\\\["]
}

# Hit stream split over the east ends of the two streets
set hit_pins [concat [ports_like {^hit_ready$}] [ports_like {^hit_valid$}] [ports_like {^hit_data\[}]]
set half [expr {([llength $hit_pins] + 1) / 2}]
set street1_pins [lrange $hit_pins 0 [expr {$half - 1}]]
set street2_pins [lrange $hit_pins $half end]

# South-west pocket, west to east, the core clock at its east end
foreach pattern {
  {^ring_rst_n$} {^ring_in_frame$} {^ring_in_data\[} {^ring_out_frame$} {^ring_out_data\[} {^ring_clk$}
  {^rev_marker$} {^test_mode$} {^scan_en$} {^scan_in\[} {^scan_out\[} {^rst_n$} {^clk$}
} {
  lappend south_pins {*}[ports_like $pattern]
}

set placed [concat $west_pins $street1_pins $street2_pins $south_pins]
set missing {}
foreach name $port_names {
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing] || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "floorplan: ports without a side or with two: $missing"
}
puts "floorplan: [llength $west_pins] pins west, [llength $hit_pins] east, [llength $south_pins] south"

# Pins spread evenly over a stretch of an edge, the first at the north or west end
proc spread_pins {pins layer edge low high} {
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set pin [lindex $pins $index]
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 [expr {$high + $low - $along}]] }
      east { set location [list $::die_x1 [expr {$high + $low - $along}]] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  }
}

spread_pins $west_pins $pin_layer_horizontal west [expr {$core_y0 + $pin_edge_inset}] [expr {$core_y1 - $pin_edge_inset}]
set street_inset [expr {$macro_halo + ($street1 - 2 * $macro_halo) / 8.0}]
spread_pins $street1_pins $pin_layer_horizontal east \
  [expr {$middle_top + $street_inset}] [expr {$north_y - $street_inset}]
spread_pins $street2_pins $pin_layer_horizontal east \
  [expr {$south_top + $street_inset}] [expr {$middle_y - $street_inset}]
spread_pins $south_pins $pin_layer_vertical south \
  [expr {$core_x0 + $pin_edge_inset}] [expr {$hist_x(2) - $pin_edge_inset}]

# Rows are cut round the macros with the halo kept free, and the edge rows' gaps lose theirs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach gap $gaps {
    lassign $gap x1 y1 x2 y2
    if {[$box xMin] >= [dbu $x1] && [$box xMax] <= [dbu $x2] && [$box yMax] > [dbu $y1] && [$box yMin] < [dbu $y2]} {
      odb::dbRow_destroy $row
      break
    }
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file join $flow_dir spares.tcl]
puts [format "floorplan: utilization %.1f%% with the taps" \
  [expr {100.0 * [standard_cell_area] / ($core_width * ($core_y1 - $core_y0) - $macro_area)}]]

# Power grid
source [file join $flow_dir pdn.tcl]

write_db $results/floorplan/floorplan.odb
write_def $results/floorplan/floorplan.def
