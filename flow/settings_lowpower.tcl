# Layout settings of the low-power revision, read at the end of flow/backend_common.tcl

# Clock tree
# Behind its clock gates the revision has about 340 short gated nets of its own, each built as a tree,
# and the stock rule on half of the tree's levels doubled the clock wiring's share of the streets and the
# middle row's gaps. Only the trunk keeps the wider rule.
set cts_options {-apply_ndr root_only}
# Rebuilt after the RTL corrections, the tree came to 0.86 ns of skew at ss (0.93 ns in the derivative).
# The latest register stood behind a group gate whose first net carried 0.40 pF of wire, so the gates move
# to their loads as in the speed grade.
source [file join $flow_dir gates_at_loads.tcl]

# Extraction after routing
# The layout tool's own extraction reads 7.8% more capacitance than sign-off's OpenROAD extraction with the
# same rules, and 11 to 15% less on the wide-rule clock trunk. The flow then read setup 0.31 and 0.41 ns
# worse than sign-off on the final and metal revisions and repaired paths that sign-off passes. This
# revision extracts with OpenROAD, as sign-off does, and reads the constraints again before the parasitics
# so that the port budgets take sign-off's reference register.
set extract_command {openroad -no_init -no_splash -threads 4 -exit}

proc extract_corners {folder} {
  set layout $folder/extract.def
  write_def $layout
  set lefs [list $::tech_lef $::layout_cell_lef {*}$::sram_lefs]
  set script [file join [file dirname $::flow_dir] scripts extract_corner.tcl]
  foreach corner $::corners {
    exec env LEFS=$lefs LAYOUT_DEF=$layout CORNER=$corner RC_RULES=$::rc_rules($corner) SPEF=$folder/$corner.spef \
      {*}$::extract_command $script > $folder/extract_$corner.log 2>@1
  }
  file delete $layout
  read_sdc $::sdc_file
  foreach corner $::corners {
    read_spef -corner $corner $folder/$corner.spef
  }
}

# ECO
# The separator's records cross from street 1 to the hit merge in street 2 through the gap west of channel
# 1's window, whose tracks are full. Routed alone after a round, the nets that the round had buffered there
# were led round the window, up to ten times their length. Two rounds that routed every net again met the
# flow's timing (+0.414 ns), but sign-off found 18 pins over the slew limit at ss, behind the antenna
# buffers of the last routing (the worst 1.336 ns). The revision repairs the routed design in small steps,
# as the speed grade and the derivative do, which route the detours again and repair the limits last.
source [file join $flow_dir eco_routed.tcl]

# Wire estimates before routing, fitted to that extraction (the capacitance in pF/um; resistance as before)
set layer_rc(ss) {
  met1 2.134e-4 1.665e-3
  met2 1.913e-4 1.665e-3
  met3 2.313e-4 2.322e-4
  met4 1.962e-4 2.322e-4
}
set layer_rc(ff) {
  met1 1.796e-4 9.367e-4
  met2 1.548e-4 9.367e-4
  met3 1.900e-4 1.270e-4
  met4 1.646e-4 1.270e-4
}
foreach corner $corners {
  foreach {layer capacitance resistance} $layer_rc($corner) {
    set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -layer $signal_rc_layer
  set_wire_rc -corner $corner -clock -layer $clock_rc_layer
}
