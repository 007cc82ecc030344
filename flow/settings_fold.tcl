# Layout settings of the speed grade with folded clock gates, read at the end of flow/backend_common.tcl
#
# They start from the speed grade's own and change only the clock tree.

source [file join [file dirname [info script]] settings_fast.tcl]
rename before_clock_tree place_gates_at_loads

# Clock tree
# The tree builder balances the tree without spending skew on the data paths. This is tree "chain" of the
# record Layout of the speed grade, section One gate level, with its figures; flow/fold_trees/ holds the
# other trees tried there.
lappend cts_options -no_timing

# Clock trunk
# The SRAMs block met1 to met4, so a clock net that spans one is routed round it, and the tree builder,
# which prices a net by its pins' span, never sees that wire. With the builder's own tree on the folded
# netlist one such net of 924 um span was routed 1,922 um long, and its registers came 0.57 ns later than
# the tree stage's estimate. The trunk is laid here along the channels instead: from the clock pin north
# into street 2, west along it, up the west strip and east along street 1, with branches into the
# south-west and north-west pockets and east along street 2. Each point of the trunk is a buffer, which
# the tree builder keeps where it stands, and each clock sink hangs on the nearest point of its own
# channel. The builder balances the branches below the points. Each point: name, x and y in um, channel,
# the point that feeds it.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_points {
  root       974   40  south    {}
  south_1    640  215  south    root
  south_2    300  215  south    south_1
  street2    974  500  street2  root
  street2_w1 640  500  street2  street2
  street2_w2 300  500  street2  street2_w1
  street2_e1 1320 500  street2  street2
  street2_e2 1670 500  street2  street2_e1
  street2_e3 2020 500  street2  street2_e2
  street2_e4 2300 500  street2  street2_e3
  strip_1    120  650  middle   street2_w2
  strip_2    120  900  middle   strip_1
  street1    150  1070 street1  strip_2
  north      250  1380 north    street1
  street1_1  480  1070 street1  street1
  street1_2  830  1070 street1  street1_1
  street1_3  1180 1070 street1  street1_2
  template   1230 1150 template street1_3
  street1_4  1530 1070 street1  street1_3
  street1_5  1880 1070 street1  street1_4
  street1_6  2230 1070 street1  street1_5
}

# Channels by place. A point inside an SRAM row, such as a macro's clock pin, belongs to the street that
# the pin faces.
proc channel_of {y {x 0}} {
  if {$y < 429} {
    return [expr {$x < 1006 ? "south" : "street2"}]
  } elseif {$y < 576} {
    return street2
  } elseif {$y < 974} {
    return [expr {$x < 228 ? "middle" : ($y < 775 ? "street2" : "street1")}]
  } elseif {$y < 1167} {
    return street1
  } elseif {$x < 501} {
    return north
  }
  return [expr {$y > 1560 && $x > 1209 && $x < 1689 ? "template" : "street1"}]
}

# Gate copies
# Many groups, and every channel's front end, have registers in two or three channels, because the placer
# puts each bit where its data goes. One gate for all of them drives a net across the SRAM rows, which is
# routed round the macros. Such a gate is copied for each channel that holds at least a group's smallest
# size of its registers, and each copy goes to the centre of its own registers. Registers of a channel with
# fewer stay with the copy nearest to them.
set smallest_gate_load 8
set gate_channels [dict create]

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc copy_gates_by_channel {} {
  set copies 0
  set gates 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]] || [regexp {_port[01]_gate} $name]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set loads [dict create]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [centre_of [list $iterm]] x y
        dict lappend loads [channel_of [expr {$y / $::dbu}] [expr {$x / $::dbu}]] $iterm
      }
    }

    # The largest part keeps the gate, and each other part of at least the smallest size gets a copy.
    set order [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
      [lmap {channel members} $loads {list $channel $members}]]
    set drivers [dict create]
    foreach part $order {
      lassign $part channel members
      if {![dict size $drivers]} {
        dict set drivers $channel [list $inst $output $members $channel]
        continue
      }
      if {[llength $members] < $::smallest_gate_load} {
        continue
      }
      set driver [odb::dbInst_create $::block [$inst getMaster] ${name}_$channel]
      set net [odb::dbNet_create $::block ${name}_$channel]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$driver findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$driver findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      dict set drivers $channel [list $driver $net $members $channel]
      incr copies
    }
    if {[dict size $drivers] > 1} {
      incr gates
    }

    # Registers of the smaller parts join the nearest copy.
    foreach {channel members} $loads {
      if {[dict exists $drivers $channel]} {
        continue
      }
      foreach iterm $members {
        lassign [centre_of [list $iterm]] x y
        set best {}
        set distance {}
        dict for {other found} $drivers {
          lassign [centre_of [lindex $found 2]] cx cy
          set away [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance eq {} || $away < $distance} {
            set best $found
            set distance $away
          }
        }
        $iterm disconnect
        $iterm connect [lindex $best 1]
      }
    }

    # Each gate stands at the centre of its registers in its own channel, and hangs on that channel's trunk.
    dict for {channel found} $drivers {
      lassign $found driver net members
      place_at $driver {*}[centre_of $members]
      dict set ::gate_channels [$driver getName] $channel
    }
  }
  list $gates $copies
}

proc build_trunk {} {
  set clock_net [[$::block findBTerm clk] getNet]
  set master [[ord::get_db] findMaster $::trunk_cell]
  set feeds [dict create]
  set places [dict create]
  set fixed {}
  foreach {name x y channel parent} $::trunk_points {
    # Each point: a buffer of the trunk that feeds the next points, and beside it a tap that the builder
    # takes down to the sinks.
    set input [expr {$parent eq {} ? $clock_net : [dict get $feeds $parent]}]
    foreach role {trunk tap} {
      set buffer [odb::dbInst_create $::block $master clock_${role}_$name]
      $buffer setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] \
        [expr {round($y * $::dbu - [$master getHeight] / 2) + ($role eq "tap" ? [$master getHeight] : 0)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $::block clock_${role}_$name]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $input
      lappend fixed clock_${role}_$name
      dict set feeds $name $net
      set input $net
    }
    dict set feeds $name [[[$::block findInst clock_trunk_$name] findITerm X] getNet]
    dict set taps $name $net
    dict lappend places $channel [list $name [expr {$x * $::dbu}] [expr {$y * $::dbu}]]
  }
  set_dont_touch [get_cells $fixed]

  # Every sink of the clock pin moves to the nearest trunk point of its channel.
  set counts [dict create]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_t* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set distance {}
    set channel [channel_of [expr {$y / $::dbu}] [expr {$x / $::dbu}]]
    if {[dict exists $::gate_channels [$inst getName]]} {
      set channel [dict get $::gate_channels [$inst getName]]
    }
    foreach point [dict get $places $channel] {
      lassign $point name px py
      set away [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance eq {} || $away < $distance} {
        set nearest $name
        set distance $away
      }
    }
    $iterm disconnect
    $iterm connect [dict get $taps $nearest]
    dict incr counts $nearest
  }
  return $counts
}

proc before_clock_tree {} {
  place_gates_at_loads
  lassign [copy_gates_by_channel] gates copies
  puts "before the tree: $gates gates with registers in several channels, $copies copies"
  set counts [build_trunk]
  puts "before the tree: clock trunk of [llength [dict keys $counts]] points fed, sinks by point: $counts"
}
