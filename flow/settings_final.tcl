# Layout settings of the final revision, read at the end of flow/backend_common.tcl

# ECO
# In the block's outline the final revision routes with its setup at +0.015 ns and 255 pins over the slew
# limit, and rounds that routed every net again went to -1.602, -1.414 and -0.785 ns. The revision repairs
# the routed design in small steps, as the metal and low-power revisions do.
source [file join $flow_dir eco_routed.tcl]
