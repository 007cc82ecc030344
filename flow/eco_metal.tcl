# Metal revision: the final revision's routed layout with a functional change made in spare cells and in
# the layers that ECO_LAYERS names. No cell is added, moved or resized.
set input_db $::env(START_DB)
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir backend_common.tcl]
set reports $::env(ECO_DIR)
file mkdir $reports
source $::env(ECO_PLAN)

# Timing of the start layout, on its own extraction
extract_corners $reports
write_timing_reports $reports
file rename -force $reports/setup_ss.rpt $reports/start_setup_ss.rpt
file rename -force $reports/hold_ff.rpt $reports/start_hold_ff.rpt
set summary [lmap line [timing_lines] { string cat "start: " $line }]

# Worst paths through each pin that the change moves, before it
source [file join $flow_dir eco_metal_procs.tcl]
report_moved_pins $metal_edits $reports start_moved

# Edits: a spare pin leaves its tie for a net of the design, a load moves to a new net
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

set changed {}
foreach edit $metal_edits {
  lassign $edit action inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_metal: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$action eq "connect" && ![string match "${spare_prefix}*" $inst_name]} {
    error "eco_metal: $inst_name is not a spare cell"
  }
  # Spares and their ties are marked against the optimizer; the mark stays on once they are wired.
  set marked [$inst isDoNotTouch]
  $inst setDoNotTouch false
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $old setDoNotTouch false
    $iterm disconnect
  }
  set net [find_net $net_name]
  $net setDoNotTouch false
  $iterm connect $net
  $inst setDoNotTouch $marked
  dict set changed [$net getName] 1
}
set changed [dict keys $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $reports/changed_nets.txt w]
puts $handle [join [lsort $changed] \n]
close $handle
lappend summary "nets changed: [llength $changed]"
write_def $reports/patched.def

# Every other net keeps its wires: they become special shapes that the router must leave alone, so
# that only the changed nets are routed. The router would otherwise move neighbours to make way.
set held 0
set held_nets {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  $net setSpecial
  lappend held_nets $net
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {$origin_x + [$box xMin]}] \
          [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "eco_metal: $held nets held as fixed shapes"

# Route the changed nets on the fewest layers that close
set layers $::env(ECO_LAYERS)
lassign [split $layers -] bottom_layer top_layer
set_routing_layers -signal $layers
global_route -congestion_iterations 30 -verbose
source $::env(PNR_HOOKS)
route_without_cells $reports/drc.rpt $bottom_layer $top_layer $droute_end_iter
set violations [router_violations $reports/drc.rpt]
lappend summary "routed on $layers: router violations $violations"

# The held shapes are dropped again before the changed nets are written out, since a DEF cannot hold
# every one of them as a special wire.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $reports/routed_changes.def
write_summary $reports/summary.txt $summary
if {$violations > 0} {
  error "eco_metal: $violations router violations on $layers"
}
