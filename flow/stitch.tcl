source [file join [file dirname [info script]] common.tcl]

read_db $build/global_place.odb
set block [ord::get_db_block]
set report [open $reports/scan_chains.txt w]

# clock domain of each scan flop, traced from the clock ports through buffers, inverters and clock gates
proc trace_clock {port} {
  set domain {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend domain $inst }
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $domain
}
set core_flops [trace_clock clk_core]
set fabric_flops [trace_clock clk_fabric]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != [llength $core_flops] + [llength $fabric_flops]} {
  error "$scan_flops scan flops, [llength $core_flops] on clk_core and [llength $fabric_flops] on clk_fabric"
}

# first stage of each reset synchronizer: its D is the reset port through buffers or inverters
proc first_stages {} {
  set stages {}
  foreach port {rst_core_n rst_fabric_n} {
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend stages $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
  }
  return $stages
}
set synchronizers [first_stages]
if {[llength $synchronizers] != 2} { error "found [llength $synchronizers] synchronizer first stages, expected 2" }

# order by location: bands of 10 um, west to east and back, cut into chains of equal length
set dbu [$block getDbUnitsPerMicron]
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($::dbu * 10.0))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
  return $ordered
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} { $pin connect [odb::dbNet_create $::block "[$inst getName]_scan"] }
  return [$pin getNet]
}

# a driver left without loads goes, with whatever only fed it
proc sweep {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[llength [$net getBTerms]]} return
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} return
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
}

proc stitch {chain flops} {
  global block synchronizers
  # no chain ends on a synchronizer's first stage
  if {[lindex $flops end] in $synchronizers} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} { sweep $old }
  return $flops
}

set chains {}
foreach {clock flops first count} [list clk_core $core_flops 0 14 clk_fabric $fabric_flops 14 2] {
  set ordered [snake $flops]
  set length [expr {double([llength $ordered]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set members [lrange $ordered [expr {int(round($index * $length))}] [expr {int(round(($index + 1) * $length)) - 1}]]
    set members [stitch $chain $members]
    lappend chains [list $chain $clock $members]
  }
}

puts $report [format "%-6s %-11s %7s  %s" chain clock flops "first ... last"]
foreach entry $chains {
  lassign $entry chain clock members
  puts $report [format "%-6d %-11s %7d  %s ... %s" $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts $report "scan flops $scan_flops, synchronizer first stages [join [lmap inst $synchronizers {$inst getName}] {, }]"
close $report

load_timing
if {![check_setup -verbose]} { error "check_setup found unconstrained or unclocked points" }

stage_done stitch
