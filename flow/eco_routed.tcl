# ECO on the routed design in small steps
#
# The round repairs only the limits, with the scan enable's tree included, and routes the changed nets
# alone. Timing is then repaired on the routed design in small steps, each routed and extracted, and a step
# that loses is taken back.
set eco_rounds 1
set eco_reroute_all 0
set eco_timing_repair 0

source [file join [file dirname $::flow_dir] tools pnr_repair.tcl]

proc after_eco_rounds {reports} {
  upvar summary summary
  set before [llength [$::block getInsts]]
  remove_fillers
  repair_on_routed_design $::eco_setup_margin $::rc_rules(ss)
  filler_placement $::filler_cells
  global_connect
  lappend summary "repair on the routed design: [expr {[llength [$::block getInsts]] - $before}] cells more"

  # That repair does not time the scan enable's tree, and its routing can leave a long wire over the slew
  # limit there. One more round for the limits alone takes those.
  extract_corners $reports
  if {[tcl::mathop::+ {*}[limit_violations]]} {
    foreach line [timing_lines] {
      lappend summary "before the last round: $line"
    }
    eco_round $reports
  }

  # Routed alone in a full gap, a net can go round the macros. Two nets of the first layout ran 14 and 4.5
  # times their span and broke the slew limit; routed again, they took 192 and 473 um.
  set detours {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]}]
    if {[[$net getWire] getLength] > 3 * $span + 200 * $::dbu} {
      lappend detours $net
    }
  }
  if {[llength $detours]} {
    foreach {layers adjustment} $::route_layer_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental
    foreach net $detours {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_with_antenna_repair $reports
  }
  lappend summary "detours routed again: [llength $detours] nets"

  # The last round and the detours' routes can still leave a pin over a limit (one slew pin in the speed
  # grade), so up to two more rounds take the limits alone.
  for {set extra 0} {$extra < 2} {incr extra} {
    extract_corners $reports
    if {![tcl::mathop::+ {*}[limit_violations]]} {
      break
    }
    foreach line [timing_lines] {
      lappend summary "before a limits round: $line"
    }
    eco_round $reports
  }
}
