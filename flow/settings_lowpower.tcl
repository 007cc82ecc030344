# Layout settings of the low-power revision, on top of flow/backend_settings.tcl

# Clock tree
# Behind its clock gates the revision has about 340 short gated nets of its own, each built as a tree,
# and the stock rule on half of the tree's levels doubled the clock wiring's share of the streets and the
# middle row's gaps. Only the trunk keeps the wider rule.
set cts_options {-apply_ndr root_only}
