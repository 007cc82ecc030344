# Parts of the floorplan, found from the macros' places
proc microns {value} {
  expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set macro_boxes {}
set window_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    lappend macro_boxes $corners
    if {[string match *u_window_ram* [$inst getName]]} {
      lappend window_boxes $corners
    } elseif {[string match *u_template_ram* [$inst getName]]} {
      set template_box $corners
    }
  }
}
set window_boxes [lsort -real -index 0 $window_boxes]

lassign $core_box core_x0 core_y0 core_x1 core_y1
set middle_low [tcl::mathfunc::min {*}[lmap box $window_boxes { lindex $box 1 }]]
set middle_high [tcl::mathfunc::max {*}[lmap box $window_boxes { lindex $box 3 }]]
set north_boxes [lmap box $macro_boxes { expr {[lindex $box 1] > $middle_high ? $box : [continue]} }]
set south_boxes [lmap box $macro_boxes { expr {[lindex $box 3] < $middle_low ? $box : [continue]} }]
set north_low [tcl::mathfunc::min {*}[lmap box $north_boxes { lindex $box 1 }]]
set south_high [tcl::mathfunc::max {*}[lmap box $south_boxes { lindex $box 3 }]]
set north_west [tcl::mathfunc::min {*}[lmap box $north_boxes { lindex $box 0 }]]
set south_west [tcl::mathfunc::min {*}[lmap box $south_boxes { lindex $box 0 }]]
set middle_west [lindex $window_boxes 0 0]

# Each part as one box, the streets across the whole core
set floorplan_areas [dict create \
  "north-west pocket" [list $core_x0 $north_low $north_west $core_y1] \
  "street 1" [list $core_x0 $middle_high $core_x1 $north_low] \
  "west strip" [list $core_x0 $middle_low $middle_west $middle_high] \
  "street 2" [list $core_x0 $south_high $core_x1 $middle_low] \
  "south-west pocket" [list $core_x0 $core_y0 $south_west $south_high] \
  "template strip" [list [lindex $template_box 0] [lindex $template_box 3] [lindex $template_box 2] $core_y1]]

proc area_of {x y} {
  if {$x < $::core_x0 || $x > $::core_x1 || $y < $::core_y0 || $y > $::core_y1} {
    return "die margin"
  }
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return "over a macro"
    }
  }
  dict for {name box} $::floorplan_areas {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  if {$y >= $::middle_low && $y < $::middle_high} {
    return "middle-row gaps"
  }
  return "edge-row gaps"
}
