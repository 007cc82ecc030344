# Procedures of the metal revision's stages

# Worst setup and hold paths through each pin that the change moves
proc report_moved_pins {edits folder prefix} {
  set setup $folder/${prefix}_setup_ss.rpt
  set hold $folder/${prefix}_hold_ff.rpt
  file delete $setup $hold
  foreach edit $edits {
    lassign $edit action inst_name pin
    if {$action eq "move"} {
      set pin_object [get_pins "$inst_name/$pin"]
      report_checks -path_delay max -scenes ss -through $pin_object -digits 3 >> $setup
      report_checks -path_delay min -scenes ff -through $pin_object -digits 3 >> $hold
    }
  }
}
