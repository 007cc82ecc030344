# The routed layout at one corner: libraries, constraints as signed off, and the corner's parasitics
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
