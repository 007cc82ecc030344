# Parasitics of the routed layout at one corner, from the kit's rules for that corner
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
