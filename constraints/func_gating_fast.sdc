# hawaiite_fex functional mode as synthesis reads it for the speed grade (revision 5)
#
# This is func_gating.sdc with the core clock and the crossing bounds at 10.0 ns, as in func_fast.sdc.
#
# This is func.sdc with the reset ports and test_mode timed to the clocks. Synthesis gates a register's clock
# only where the register's clear is timed or comes straight from a reset port. The clears come from
# fex_reset_sync, which releases on the clock, or in test mode from the raw resets, and test_mode chooses
# between them. The exceptions on rst_n and ring_rst_n, and an untimed test_mode, leave the clears
# untimed. test_mode is static, and the tester holds the raw resets while shifting. Layout and sign-off
# keep func_fast.sdc.

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# scan ports
set_input_delay {*}$core -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# resets and their test bypass
set_input_delay 1.0 -clock clk [get_ports {rst_n test_mode}]
set_input_delay 1.0 -clock ring_clk [get_ports ring_rst_n]

# core and ring crossings
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
