# Layout settings of hawaiite_fex after placement, by stage

# Timing view beyond the two that the stages repair at
set cell_lib(tt) $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# Extraction: the kit's rules calibrated against the foundry's extractor, the worst RC at the slow corner
# and the least at the fast one
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules(ss) $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set rc_rules(tt) $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
set rc_rules(ff) $rc_rules_dir/rules.openrcx.sky130A.min.calibre

# Wire estimates that foretell that extraction: layer, pF/um, kohm/um. The library's own values gave half
# the extracted capacitance, and the routed clock tree then came out 1.6 ns later and 0.8 ns wider than
# built. Capacitance is fitted by scripts/fit_layer_rc.py to the extraction of a routed layout, resistance
# is the rules' own at minimum width.
set layer_rc(ss) {
  met1 2.236e-4 1.665e-3
  met2 1.886e-4 1.665e-3
  met3 2.159e-4 2.322e-4
  met4 1.721e-4 2.322e-4
}
set layer_rc(ff) {
  met1 1.779e-4 9.367e-4
  met2 1.504e-4 9.367e-4
  met3 1.731e-4 1.270e-4
  met4 1.420e-4 1.270e-4
}

# Clock tree
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# further options of the tree builder, which a revision's own settings may give
set cts_options {}

# Repair after the tree. Routed slew came out up to twice the placed estimate on the scan enable's tree.
# Setup is repaired to the specification's goal of 0.20 ns at sign-off and a little beyond, because a
# metal-only change reroutes the nets around it.
set setup_margin 0.30
set hold_margin 0.10
set slew_margin 50
set cap_margin 20
# The ECO's margins on extracted wires, which sign-off extracts again with its own via resistances. The
# round runs whenever setup on the routed wires is short of its margin.
set eco_limit_margin 10
set eco_setup_margin 0.25
# 1 routes every signal net again after a round, 0 only those whose pins changed or moved. Routed alone
# after a round, the base revision's nets across the middle row were led round a window RAM (a 190 um
# hop became a 0.54 pF wire) and setup fell from -0.42 to -1.98 ns, so every net is routed again, and a
# later round repairs what the round before it routed. A round runs only while setup, hold or a limit is
# short. After two rounds the base revision kept 15 pins over the slew limit, most behind antenna
# buffers on long wires, so up to three rounds run.
set eco_rounds 3
set eco_reroute_all 1

# Global routing. The same share of tracks is kept back as the placer saw.
set route_layer_adjustments $groute_layer_adjustments
# A route with more overflow than this goes no further than global routing. The base and metal
# revisions reach 8,523 and 12,794, and their detailed routes end with no violation.
set route_overflow_limit 14000

# Antennas. The SRAMs' copies of their LEFs carry a gate area on every input, so their nets are repaired too.
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
# Rounds of repair and detailed route for antennas left after routing
set antenna_rounds 3

# Detailed routing stops after this many iterations with what is left. A clean route here takes under ten.
set droute_end_iter 40

# Fill, decap first
set filler_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set physical_cell_pattern {^sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_}
