# Layout settings of the base revision, read at the end of flow/backend_common.tcl

# ECO
# In the block's outline the base routes with 10,952 overflow, and each round that routes every net again
# moves setup by up to 0.65 ns (+0.149, +0.185 and then -0.469 ns over three rounds). Rounds for the limits
# alone that routed only the nets they changed then led those nets round the congestion (-1.344 ns). Two
# such rounds take most of the limits, and the routed design is then repaired in small steps, as in the
# low-power revision, each step routed and extracted and taken back if it loses.
source [file join $flow_dir eco_routed.tcl]
set eco_rounds 2
set eco_reroute_all 1
set eco_timing_repair 1

# That repair reads the layout tool's extraction, and sign-off then found 2 far loads over the slew limit at
# ss (0.793 and 0.786 ns against 0.75 ns). The base ends with rounds for the slew limit on OpenROAD's
# extraction.
source [file join $flow_dir eco_openroad_limits.tcl]

rename after_eco_rounds repair_routed_in_steps
proc after_eco_rounds {reports} {
  upvar summary summary
  set ::eco_reroute_all 0
  set ::eco_timing_repair 0
  repair_routed_in_steps $reports
  repair_limits_on_openroad_extraction $reports
}
