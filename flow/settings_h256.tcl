# Layout settings of the 256-bin derivative, read at the end of flow/backend_common.tcl: those of the
# low-power revision, whose function and clock gates it keeps

source [file join $flow_dir settings_lowpower.tcl]

# ECO
# In the derivative's outline the register bank's read multiplexer spans about 1 mm of street 2. Each round
# that routed every net again moved its slack by up to 0.6 ns (-0.56, +0.50, -0.13 and +0.38 ns over three
# rounds), and buffers that the antenna repair put on long wires left 14 pins over the slew limit. The
# derivative repairs the routed design in small steps, as the low-power revision's settings above do.
