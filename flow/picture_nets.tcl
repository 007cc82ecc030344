# Picture of a layout with the nets of a list drawn over it, and the cells on them marked
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set handle [open $::env(PICTURE_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle

# The viewer runs the picture's commands once it is up.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  foreach name $names {
    select -type Net -name $name -highlight 0
  }
  foreach pattern $::env(PICTURE_CELLS) {
    select -type Inst -name $pattern -highlight 1
  }
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
