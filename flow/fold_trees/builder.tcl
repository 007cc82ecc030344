# Tree "builder" of the folded speed grade: the tree builder's own tree, balanced without spending skew on
# the data paths. Read at the end of flow/backend_common.tcl in place of flow/settings_fold.tcl.
#
# With -no_timing alone the tree came out 0.365 ns wide at ss; with a skew limit as well, 0.261 ns. The
# limit's value did not matter: 0.10, 0.19, 0.30 and 0.50 ns and 2% of the period gave the same tree.

source [file join [file dirname [file dirname [info script]]] settings_fast.tcl]
lappend cts_options -no_timing -max_skew 0.50
