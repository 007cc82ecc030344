# Layout settings of the metal revision, read at the end of flow/backend_common.tcl

# ECO
# On the metal revision's first placement, two rounds that routed every net again took setup from -0.214
# ns routed to -0.051 ns and then to -0.266 ns, on separator paths whose repair buffers were led round the
# congestion across the middle row. The revision repairs the routed design in small steps, as the
# low-power revision does.
source [file join $flow_dir eco_routed.tcl]
