# Core reset distribution
#
# The synchronized core reset leaves the test-mode mux behind the reset synchronizer's second stage. Its
# asynchronous loads get a buffer tree built by recursive bisection of their places, with a buffer at every
# third level, and the clock gates' enables and other logic loads get a shallow branch of their own. Both
# are built before the optimizer runs. Left to it, the release ran through a chain of 45 repair buffers.
# The optimizer still sizes these buffers and adds repeaters where a wire is too long for the slew limit.

proc reset_pin {iterm} {
  string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Leaves of a recursive bisection, each {path items}, halving along the longer side at the median
proc bisect {items depth path} {
  if {$depth == 0 || [llength $items] < 2} {
    return [list [list $path $items]]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 $half-1] [expr {$depth - 1}] ${path}0] \
    [bisect [lrange $sorted $half end] [expr {$depth - 1}] ${path}1]
}

# Buffers a set of load pins of one net as a tree, and returns its buffers
proc build_reset_tree {iterms leaf_size level_step name} {
  set items [lmap iterm $iterms { list {*}[pin_place $iterm] [reset_pin $iterm] }]
  set depth 0
  while {[llength $items] > $leaf_size * (1 << $depth)} {
    incr depth
  }
  set current {}
  foreach leaf [bisect $items $depth {}] {
    lassign $leaf path members
    foreach member $members {
      lappend current [list {*}$member $path]
    }
  }
  set levels {}
  for {set level $depth} {$level > 0} {incr level -$level_step} {
    lappend levels $level
  }
  lappend levels 0

  set buffers {}
  set cell $::reset_leaf_cell
  foreach level $levels {
    set groups [dict create]
    foreach item $current {
      dict lappend groups [string range [lindex $item 3] 0 $level-1] $item
    }
    set current {}
    dict for {prefix members} $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
      set pins [get_pins [lmap member $members { lindex $member 2 }]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${name}_${level}_$prefix -net_name ${name}_${level}_$prefix]
      set inst [sta::sta_to_db_inst $buffer]
      lappend buffers $inst
      lappend current [list $x $y [reset_pin [$inst findITerm A]] $prefix]
    }
    set cell $::reset_trunk_cell
  }
  return $buffers
}

# The release net and the loads behind the synthesized repeaters on it
set release_stage {}
foreach inst [$block getInsts] {
  if {[string match "${reset_synchronizer}.reset_stage2*" [$inst getName]]} {
    set release_stage $inst
  }
}
if {$release_stage eq {}} {
  error "reset_tree: no second stage in $reset_synchronizer"
}
# The test-mode mux is the load of the second stage with a select. Synthesis may take an inverting mux,
# whose output is then the inverted release.
set muxes {}
foreach iterm [[[$release_stage findITerm Q] getNet] getITerms] {
  set load [$iterm getInst]
  if {$load ne $release_stage && [$load findITerm S] ne "NULL" && [$load findITerm A1] ne "NULL"} {
    lappend muxes $load
  }
}
if {[llength $muxes] != 1} {
  error "reset_tree: [llength $muxes] test-mode muxes after [$release_stage getName]"
}
set mux_output [lindex [lmap pin [[lindex $muxes 0] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
set release_net [$mux_output getNet]
set release_inverted [expr {[[$mux_output getMTerm] getName] eq "Y"}]

# Every load behind the repeaters that synthesis and the placer's repairs put on the release, with its polarity
proc reset_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [[$load getMaster] getName] -> kind]} {
      lappend ::reset_repeaters $load
      set output [lindex [lmap pin [$load getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
      lappend loads {*}[reset_loads [$output getNet] [expr {$inverted ^ [string match *inv $kind]}]]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}
set reset_repeaters {}
set loads [reset_loads $release_net $release_inverted]

# Those repeaters go. Each load hangs on the release or on one inverter of it beside the mux.
foreach repeater $reset_repeaters {
  foreach iterm [$repeater getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $repeater
}
set mux_place [[[lindex [$release_net getITerms] 0] getInst] getLocation]
set polarity_nets [dict create $release_inverted $release_net]
set async_pins {}
set logic_pins {0 {} 1 {}}
foreach entry $loads {
  lassign $entry iterm inverted
  if {![dict exists $polarity_nets $inverted]} {
    set name [expr {$inverted ? "reset_inverted" : "reset_released"}]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $reset_inverter_cell] \
      [expr {$inverted ? "reset_inverter" : "reset_release_inverter"}]]
    $inverter setLocation {*}$mux_place
    $inverter setPlacementStatus PLACED
    dict set polarity_nets $inverted [odb::dbNet_create $block $name]
    [$inverter findITerm A] connect $release_net
    [$inverter findITerm Y] connect [dict get $polarity_nets $inverted]
  }
  $iterm disconnect
  $iterm connect [dict get $polarity_nets $inverted]
  if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
    if {$inverted} {
      error "reset_tree: [[$iterm getInst] getName] takes the reset inverted"
    }
    lappend async_pins $iterm
  } else {
    dict lappend logic_pins $inverted $iterm
  }
}
if {![llength $async_pins]} {
  error "reset_tree: no reset pin found behind [$release_net getName]"
}

set tree_buffers [build_reset_tree $async_pins $reset_leaf_size $reset_level_step reset_tree]
set branch_buffers {}
foreach inverted {0 1} {
  set pins [dict get $logic_pins $inverted]
  if {[llength $pins]} {
    lappend branch_buffers {*}[build_reset_tree $pins $reset_branch_leaf_size $reset_level_step reset_branch]
  }
}
set async_count [llength $async_pins]
set logic_count [llength [concat {*}[dict values $logic_pins]]]
puts "reset_tree: [llength $reset_repeaters] repeaters removed"

puts "reset_tree: $async_count reset pins under [llength $tree_buffers] buffers,\
  $logic_count logic pins under [llength $branch_buffers]"
