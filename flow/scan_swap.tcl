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
