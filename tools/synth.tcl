# gatesyn script for hawaiite_fex
# gatesyn tools/synth.tcl -out DIR -sdc FILE [-top MODULE] [-parameter NAME=VALUE].. [-clock-gate CELL [-clock-gate-bits MOST]] [-stages] RTL..

set out ""
set sdc ""
set top hawaiite_fex
set parameters {}
set stages 0
set clock_gate ""
set clock_gate_bits 0
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -out { set argv [lassign $argv out] }
        -sdc { set argv [lassign $argv sdc] }
        -top { set argv [lassign $argv top] }
        -parameter { set argv [lassign $argv value]; lappend parameters -parameter $value }
        -clock-gate { set argv [lassign $argv clock_gate] }
        -clock-gate-bits { set argv [lassign $argv clock_gate_bits] }
        -stages { set stages 1 }
        default { lappend sources $word }
    }
}
if {$out eq "" || $sdc eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl -out DIR -sdc FILE \[-top MODULE\] \[-parameter NAME=VALUE\].. \[-clock-gate CELL \[-clock-gate-bits MOST\]\] \[-stages\] RTL.."
}
file mkdir $out

# libraries
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cells $kit/sky130_fd_sc_hd
set macros $kit/sky130_sram_macros
set memories {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The first Liberty file sets the units, so the macros come last.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach memory $memories {
    read_liberty $macros/lib/${memory}_TT_1p8V_25C.lib
}
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach memory $memories {
    read_lef $macros/lef/$memory.lef
}

set_thread_count 8

# Scan flops are put in by the layout flow. Flops with an enable pin are left out too, because their
# scan versions are much slower than a plain scan flop behind a mux.
set_dont_use -quiet {*__probe_* *__probec_* *__lpflow_* *__sdf* *__sedf* *__edf*}

# Registers keep their names, their polarity and their own cells, for scan and for equivalence
# against the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

read_rtl -top $top {*}$parameters $sources
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay as written, also one whose enable turns out constant. fex_clock_gate
# names its cell u_cell.
set gates {}
foreach cell [get_cells -hierarchical *u_cell] {
    if {[string match sky130_fd_sc_hd__sdlclkp* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# Register groups (low-power revision): each load enable shared by 8 or more register bits gets a gate of
# its own in place of the recirculating multiplexers. The register bank keeps the gates that its RTL
# writes. Synthesis ties the gates' test enable low, and the layout flow connects it to scan_en.
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -min_bits 8 -max_bits $clock_gate_bits -except u_regs
}

if {$stages} {
    synthesize -stages $out/stages
} else {
    synthesize
}

write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 4 > $out/paths.txt

# cell counts
set counts [dict create cells 0 logic_cells 0 registers 0 clock_gates 0 macros 0 buffers 0 ties 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {$master in $memories} {
        dict incr counts macros
    } elseif {[regexp {__s?dlclkp_} $master]} {
        dict incr counts clock_gates
    } elseif {[regexp {__(s?e?df|dlx|dlr)} $master]} {
        dict incr counts registers
    } elseif {[regexp {__(buf|clkbuf)_} $master]} {
        dict incr counts buffers
    } elseif {[string match *__conb_* $master]} {
        dict incr counts ties
    }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set handle [open $out/cell_counts.txt w]
dict for {name value} $counts {
    puts $handle "$name $value"
}
puts $handle "parameters [join [lmap {flag value} $parameters {set value}] { }]"
close $handle
