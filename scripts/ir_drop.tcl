# Static IR drop of each supply net of the routed layout, on the workload's activity, with each SRAM at a
# set power, fed at the chip grid's points
source [file join [file dirname [info script]] read_layout.tcl]
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)

# SRAMs at the specification's figure, in place of their Liberty's
set block [ord::get_db_block]
set macro_watts [expr {$::env(MACRO_MW) / 1000.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
  }
}

set_pdnsim_net_voltage -net VPWR -voltage $::env(SUPPLY_V)
set_pdnsim_net_voltage -net VGND -voltage 0.0
foreach net {VPWR VGND} {
  analyze_power_grid -net $net -vsrc $::env(SOURCES)/$net.vsrc
}
