# hawaiite_fex scan shift mode

# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shifting runs in test mode with scan_en high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while shifting, and test mode passes them raw to every register.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] ports.sdc]

# scan ports
set_input_delay {*}$core -max 20.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 20.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# core and ring crossings
# Both clocks are pulsed from one tester edge. Paths between them are therefore timed for setup, and each
# scan hop between the domains is timed for hold through its lockup latch.
proc functional_data_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Hold is not checked where a path between the clocks ends on a register's functional data pin (D),
# because scan_en selects the scan input while shifting and those crossings carry nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [functional_data_pins clk]
# Hold is not checked on functional data pins of the ring domain, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [functional_data_pins ring_clk]
