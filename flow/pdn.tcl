# Power grid
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
  -offset [expr {$met4_strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
  -offset [expr {$met5_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs' supply rings lie on met3 and met4, and the met5 straps that cross a macro drop onto its met4 sides.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [join $sram_masters |] \
  -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Feed points for the drop analysis at the ends of the met5 straps on the west and east die edges, where the
# chip's ring meets them. A strap piece that stops short of an edge is fed through the grid, not there.
set die_box [$block getDieArea]
set sources {}
foreach net_name [list $power_net $ground_net] {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5" || [$wire getDX] < [$wire getDY]} {
        continue
      }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      set half [expr {([$wire yMax] - [$wire yMin]) / 2.0 / $dbu}]
      if {[$wire xMin] == [$die_box xMin]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {[$wire xMin] / double($dbu) + $half}] $y]
      }
      if {[$wire xMax] == [$die_box xMax]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {[$wire xMax] / double($dbu) - $half}] $y]
      }
    }
  }
  if {![llength $points]} {
    error "pdn: net $net_name has no met5 strap"
  }
  dict set sources $net_name $points
}
set handle [open $results/floorplan/power_sources.toml w]
puts $handle "\[power\]"
dict for {net_name points} $sources {
  puts $handle "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $handle
puts "pdn: [llength [dict get $sources $power_net]] feed points on $power_net,\
  [llength [dict get $sources $ground_net]] on $ground_net"
