# Every flop becomes its scan twin, with the scan enable on SCE and SCD left for the stitch
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)([a-z]+)(_\d+)$} [$master getName] -> prefix kind drive]} {
    continue
  }
  if {![dict exists $scan_twin_pairs $kind]} {
    if {[regexp {^e?df} $kind]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster $prefix[dict get $scan_twin_pairs $kind]$drive]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [$master getName]"
  }

  # The new flop takes the old one's name, place and nets.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}__swapped
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$flop findITerm SCE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $kept]} {
  error "scan_swap: no scan twin listed for [llength $kept] flops, such as [lindex $kept 0]"
}
puts "scan_swap: $swapped flops replaced by their scan twins"

# Synthesis may drive the RTL gates' test enables through a buffer or an inverter pair from scan_en. Such
# a gate takes scan_en itself, so that the scan enable tree reaches it, and the copy's cells are removed
# once nothing else loads them.
proc scan_enable_copy {net scan_enable_net} {
  set inverted 0
  while {$net ne $scan_enable_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sky130_fd_sc_hd__inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sky130_fd_sc_hd__buf_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return [expr {!$inverted}]
}

set copies {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable_net || ![scan_enable_copy $net $scan_enable_net]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  lappend copies [$net getName]
}

set removed 0
set copies [lsort -unique $copies]
while {[llength $copies]} {
  set net [$block findNet [lindex $copies 0]]
  set copies [lrange $copies 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne $scan_enable_net} {
    lappend copies [$input getName]
  }
}
puts "scan_swap: $removed cells of scan_en copies removed"

# Clock gates that synthesis inferred come with their test enable tied low. Each is opened by scan_en, as
# the gates of the RTL are, so that the chains behind it shift.
set opened 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable_net} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] getMaster] eq [$db findMaster sky130_fd_sc_hd__conb_1]
          && [[$driver getMTerm] getName] eq "LO"} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    error "scan_swap: clock gate [$inst getName] has its test enable on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  incr opened
}
puts "scan_swap: $opened inferred clock gates opened by scan_en"
