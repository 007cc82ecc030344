# Libraries, design and constraints for every layout stage
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
# A derivative's own outline, which sizes the core from its channels
if {[info exists ::env(OUTLINE_SETTINGS)]} {
  source $::env(OUTLINE_SETTINGS)
}

# Timing views
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  # The SRAMs have a typical view only, which the constraints derate.
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}

# Layout views and design
if {[info exists input_db]} {
  read_db $input_db
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_lef $tech_lef
  read_lef $layout_cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
}

read_sdc $sdc_file
set_wire_rc -signal -layer $signal_rc_layer
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]
