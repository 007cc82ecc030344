# Layout settings of the final revision, read at the end of flow/backend_common.tcl

# ECO
# In the block's outline the final revision routes with its setup at +0.015 ns and 255 pins over the slew
# limit, and rounds that routed every net again went to -1.602, -1.414 and -0.785 ns. The revision repairs
# the routed design in small steps, as the metal and low-power revisions do.
source [file join $flow_dir eco_routed.tcl]

# The round for the limits that follows the repair routes the changed nets alone, and in the final
# revision it took setup from +0.202 to -0.343 ns. Timing is then repaired once more in small steps.
rename after_eco_rounds repair_routed_in_steps
proc after_eco_rounds {reports} {
  upvar summary summary
  repair_routed_in_steps $reports
  extract_corners $reports
  if {[worst_slack -max -scene ss] < $::eco_setup_margin} {
    foreach line [timing_lines] {
      lappend summary "before a second repair: $line"
    }
    remove_fillers
    repair_on_routed_design $::eco_setup_margin $::rc_rules(ss)
    filler_placement $::filler_cells
    global_connect
  }
}
