# Metal revision: worst paths through each pin that the change moved, on the final layout's extraction
set input_db $::env(RESULTS)/final/final.odb
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir backend_common.tcl]
source $::env(ECO_PLAN)
source [file join $flow_dir eco_metal_procs.tcl]
foreach corner $corners {
  read_spef -corner $corner $results/final/$corner.spef
}

report_moved_pins $metal_edits $::env(ECO_DIR) final_moved
