# hawaiite_fex functional mode, speed grade (revision 5): the core clock at 100 MHz
#
# This is func.sdc with every bound that follows the core period set from 10.0 ns: the clock and the two
# crossing bounds. The port budgets stay in ns, since the ADC's output delay and the board's flight times
# do not shrink with the clock, and the ring clock stays at 20 MHz.

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode and scan shift are held off in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# scan ports
# The kit's scan flops check their scan input whatever scan_en holds, so the chain ends are timed
# here too, with the hit stream's budget.
set_input_delay {*}$core -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# resets
# rst_n and ring_rst_n are asynchronous. Each reaches only its fex_reset_sync, which asserts at once and
# releases on its own clock, so the path to it is only bounded and has no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# core and ring crossings
# clk and ring_clk are asynchronous. The ring's request and the core's acknowledge pass through fex_sync,
# and the fields that travel with them are held until captured, so one core period, 10.0 ns at 100 MHz,
# bounds every crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no fixed edge to be checked against.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
