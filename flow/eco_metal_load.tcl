# Metal revision: the spliced layout read back as the database of the final stage
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set reports $::env(ECO_DIR)

read_lef $tech_lef
read_lef $layout_cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $reports/eco.def

# Opens, dead ends and rings in the wires, which a bad splice would leave
source $::env(PNR_HOOKS)
set faults [wiring_faults]
if {$faults > 0} {
  error "eco_metal_load: $faults wiring faults"
}
write_db $reports/eco.odb
