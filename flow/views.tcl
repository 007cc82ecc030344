# Hand-off views of the final layout: the Liberty model and SPEF of one corner
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir backend_settings.tcl]
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF)

# One corner alone, or the model of a fast corner takes the slow corner's clock-to-output delays.
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach lib $sram_libs {
  read_liberty -corner $corner $lib
}
read_db $results/final/final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules($corner)
write_spef $handoff/${design}_$corner.spef
read_spef -corner $corner $handoff/${design}_$corner.spef

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  $handoff/${design}_$corner.lib
