# Tree "copies" of the folded speed grade: the gates copied for each channel that holds at least 8 of their
# registers, as in flow/settings_fold.tcl, with no scripted trunk, and the tree builder's own tree above
# them with a skew limit (see fold_trees/builder.tcl). Read in place of flow/settings_fold.tcl.

source [file join [file dirname [file dirname [info script]]] settings_fold.tcl]
lappend cts_options -max_skew 0.50

proc before_clock_tree {} {
  place_gates_at_loads
  lassign [copy_gates_by_channel] gates copies
  puts "before the tree: $gates gates with registers in several channels, $copies copies"
}
