# Picture of a stage's layout, with the crowded gcells of a congestion report or some instances marked
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  # Instances whose names match each pattern, highlighted in a colour of their own
  gui::show {
    gui::set_display_controls "Nets/*" visible false
    set group 0
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight $group
      incr group
    }
    gui::fit
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  } false
} elseif {![info exists ::env(PICTURE_REPORT)]} {
  save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
} else {
  # Markers are drawn by the viewer only, which runs the picture's commands once it is up.
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(PICTURE_REPORT)]
  puts "picture: [$markers getMarkerCount] crowded gcell edges"
  gui::show {
    gui::select_marker_category [[[ord::get_db] getChip] findMarkerCategory Congestion]
    gui::set_display_controls "Nets/*" visible false
    gui::fit
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  } false
}
