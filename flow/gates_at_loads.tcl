# Clock gates at their loads, before the clock tree
#
# An inferred gate serves one group of registers, but the placer left some of them far from it: in revision
# 4, one of the separator's groups took its clock 1.1 mm from its gate, through three levels of its own
# tree, and an SRAM port's gate stood 150 um from the macro. Those branches arrived last. Before the tree
# is built, each inferred gate moves to the centre of its registers and each SRAM port's gate to its
# macro's clock pin; the unit gates stay where the placer put them, near the root.
proc before_clock_tree {} {
  set moved 0
  set distance 0.0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]
        || !([string match clockgate* $name] || [regexp {_port[01]_gate} $name])} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    lassign [$inst getLocation] x0 y0
    set distance [expr {$distance + abs($x - $x0) + abs($y - $y0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "before the tree: %d clock gates moved to their loads, %.0f um on average" $moved \
    [expr {$moved ? $distance / $moved / $::dbu : 0}]]
}
