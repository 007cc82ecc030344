# Scan chains stitched by location after a first global placement
set db [ord::get_db]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock domain of a pin, named by the port that its clock comes from through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return $driver
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs [lmap pin [$inst getITerms] {
        expr {[$pin isInputSignal] ? $pin : [continue]}
      }]
      if {[llength $inputs] != 1} {
        return [$net getName]
      }
      set iterm [lindex $inputs 0]
    }
  }
  error "scan_stitch: clock of [[$iterm getInst] getName] not traced"
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# Point on a Hilbert curve over the die, which starts at the south-west corner and ends at the south-east one
proc hilbert_index {x y} {
  set side 1024
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Scan flops with their domain and place. Spare flops stay out of the chains.
set die [$block getDieArea]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min(1023, int(1024.0 * ($x - [$die xMin]) / [$die dx]))}]
  set row [expr {min(1023, int(1024.0 * ($y - [$die yMin]) / [$die dy]))}]
  dict set flops [$inst getName] [list [clock_root [$inst findITerm CLK]] [hilbert_index $column $row]]
}
set flop_count [dict size $flops]

# In a synchronizer each flop is followed by the one that its output drives
set follower {}
set by_parent {}
dict for {name data} $flops {
  set parent [regsub {[./][^./]*$} $name {}]
  if {[regexp $synchronizer_pattern [lindex [split $parent ./] end]]} {
    dict lappend by_parent $parent $name
  }
}
dict for {parent names} $by_parent {
  foreach name $names {
    set q_net [[[$block findInst $name] findITerm Q] getNet]
    foreach other $names {
      if {$other ne $name && $q_net ne "NULL" && [[[$block findInst $other] findITerm D] getNet] eq $q_net} {
        dict set follower $name $other
      }
    }
  }
}

# One sequence along the curve, which starts in the south-west pocket where the ring node sits. The flops
# of the other clock domains come after the first few of the main domain, so that every chain begins and
# ends in the main domain, whose clock times the scan ports, and a lockup latch guards each change.
set domain_size {}
dict for {name data} $flops {
  dict incr domain_size [lindex $data 0]
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]
set order [lsort -stride 2 -index {1 1} -integer $flops]
set main_flops {}
set other_flops {}
foreach {name data} $order {
  if {[lindex $data 0] eq $main_domain} {
    lappend main_flops $name
  } else {
    lappend other_flops $name
  }
}
set lead_flops 16
set sequence [concat [lrange $main_flops 0 [expr {$lead_flops - 1}]] $other_flops [lrange $main_flops $lead_flops end]]

# Each stage of a synchronizer follows the one before it, so no chain ends on a first stage.
set later_stages [dict values $follower]
set sequence [lmap name $sequence { expr {$name in $later_stages ? [continue] : $name} }]
set stitched {}
foreach name $sequence {
  lappend stitched $name
  while {[dict exists $follower $name]} {
    set name [dict get $follower $name]
    lappend stitched $name
  }
}

# Cut into chains of equal length, never between the two stages of a synchronizer
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {round(double($flop_count) * ($chain + 1) / $scan_chains) - 1}]
  while {$end < $flop_count - 1 && [dict exists $follower [lindex $stitched $end]]} {
    incr end
  }
  lappend chains [lrange $stitched $start $end]
  set start [expr {$end + 1}]
}

# A net that nothing reads any more goes, with drivers that then drive nothing
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set busy 1
      }
    }
    if {!$busy} {
      odb::dbInst_destroy $inst
      foreach input [lsort -unique $inputs] {
        remove_unloaded $input
      }
    }
  }
}

# Stitch
set lockup_master [$db findMaster $lockup_cell]
set lockups 0
set handle [open $results/place/scan_chains.txt w]
puts $handle "# chain position instance clock"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan port for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous {}
  set position 0
  foreach name [lindex $chains $chain] {
    set inst [$block findInst $name]
    set domain [lindex [dict get $flops $name] 0]

    # A lockup latch, open while the launching clock is low, where the chain changes clock domain
    if {$previous ne {} && $domain ne [lindex [dict get $flops $previous] 0]} {
      set launch [$block findInst $previous]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $net
      puts $handle "$chain $position [string map {\\ {}} [$latch getName]] [lindex [dict get $flops $previous] 0]"
      incr position
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    puts $handle "$chain $position [string map {\\ {}} $name] $domain"
    set net [output_net $inst]
    set previous $name
    incr position
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
}
close $handle

set lengths [lmap chain $chains { llength $chain }]
puts "scan_stitch: $flop_count flops in $scan_chains chains of [join $lengths {, }], $lockups lockup latches,\
  [dict size $follower] synchronizers kept in order"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > (1.0 + $scan_balance) * $shortest} {
  error "scan_stitch: chains of $shortest to $longest flops are out of balance"
}
