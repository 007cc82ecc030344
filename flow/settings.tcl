# Layout settings of hawaiite_fex, by stage

# Design and run folders
set design [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "hawaiite_fex"}]
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)
set results $::env(RESULTS)
set views $::env(VIEWS)

# Kit
set kit_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
# The layout reads a copy without the diode's gate area. Counted as a gate, the diode hid antenna
# violations from the router's own check and repair that sign-off then found.
set layout_cell_lef [file join $views sky130_fd_sc_hd.lef]
set tracks_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set site unithd
set corners {ss ff}
set cell_lib(ss) $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib(ff) $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SRAMs, read from the flow's own copies of their views
set sram_hist sky130_sram_2kbyte_1rw1r_32x512_8
set sram_small sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $sram_hist $sram_small]
set sram_lefs [lmap master $sram_masters { file join $views $master.lef }]
set sram_libs [lmap master $sram_masters { file join $views ${master}_TT_1p8V_25C.lib }]

# and2_0 keeps its implant 0.16 um inside its west edge, which breaks npc.2 against the implant of a
# neighbour that reaches its own edge (decap, buf_1, o21ai_0 and others). and2_1 has the same outline.
set npc_twins {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# Wire estimates before routing
set signal_rc_layer met2
set clock_rc_layer met4

# Floorplan
set utilization 0.44
# The base revision's outline, sized at 44% for the first release and kept since. Sized from the corrected
# RTL, which has 1.7% more cell area, the die grew to 2411.66 x 1601.20 um and every macro and pin moved.
set block_outline {2397.40 1598.48}
# The final revision adds logic in the same outline, which the plan expected to land near 48%.
set final_utilization 0.48
# Port buffers and the placer's repairs, as a share of the cell area, measured at placement
set placement_growth 0.07
set aspect_ratio 1.5
set die_margin 10.0
set edge_row_gap 15.0
# Rows above the template RAM, whose second port reads out on its top edge, and the wider gap west of it
# that takes the read data down to street 1
set template_strip 14.0
set template_west_gap 25.0
# The middle row's gaps carry every route between the streets east of the west strip.
set middle_row_gap 60.0
# The middle row stands this far below halfway, rounded to the SRAM grid, so street 1 has room for the
# separator and the window reads.
set middle_row_shift 27.6
set macro_halo 4.0
set min_street 60.0
set min_pocket 100.0

# Sky130 SRAM rows route best with the macro's top edge this far above a multiple of the grid step.
set sram_grid_step 6.9
set sram_top_offset 0.8
set sram_offset_tolerance 0.35

set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_edge_inset 20.0
set signal_layers met1-met4
set clock_layers met3-met4

# Spare cells, in groups on a square grid. A group lies within the reach of every row location, and its
# contents are derived in the specification's floorplan section.
set spare_prefix spare_
set spare_pitch 200.0
set spare_reach 150.0
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_group {inv_2 2 nand2_2 2 nor2_2 2 mux2_2 1 a21oi_2 1 o21ai_2 1 buf_4 1 sdfrtp_1 1}

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 100.0
set met5_strap_width 3.2
set met5_strap_pitch 100.0
set macro_grid_halo 2.0

# Placement. The placer's target density is a local one, and every part of the floorplan must stay below
# region_density_limit on average.
set port_buffer_cell sky130_fd_sc_hd__buf_2
set place_density 0.60
set place_seed 1
set region_density_limit 0.55

# Core reset tree: leaves of at most this many reset pins, a buffer every third bisection level, and leaves
# of a few pins on the branch to the clock gates' enables
set reset_synchronizer u_core_reset_sync
set reset_leaf_size 32
set reset_branch_leaf_size 4
set reset_level_step 3
set reset_leaf_cell sky130_fd_sc_hd__buf_8
set reset_trunk_cell sky130_fd_sc_hd__buf_16
set reset_inverter_cell sky130_fd_sc_hd__inv_4

# Global routing, and the placer's view of room for routes: the share of each layer's tracks kept back for
# detailed routing
set groute_layer_adjustments {met1-met4 0.2}

# Scan
set scan_chains 8
set scan_balance 0.05
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_twin_pairs {
  dfrtp sdfrtp  dfstp sdfstp  dfxtp sdfxtp  dfrbp sdfrbp  dfsbp sdfsbp
  dfxbp sdfxbp  dfbbp sdfbbp  dfbbn sdfbbn  dfrtn sdfrtn  edfxtp sedfxtp
}

# Instance names of fex_sync and fex_reset_sync. The first stage is the flop that no other flop of the instance drives.
set synchronizer_pattern {_sync$}
