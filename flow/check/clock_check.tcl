# clock skew and insertion delay at one corner: openroad -exit clock_check.tcl with CHECK_DB and CHECK_CORNER set
source [file join [file dirname [info script]] .. common.tcl]
set db_path $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set lib_dir [expr {[info exists ::env(CHECK_LIB_DIR)] ? $::env(CHECK_LIB_DIR) : "$build/lib"}]
set skew_limit 80.0
set insertion_limit 350.0
read_db $db_path
set block [ord::get_db_block]
set report_path $reports/[file rootname [file tail $db_path]]_clocks_$corner.txt
set report [open $report_path w]
puts $report "clock skew and insertion delay of $db_path at $corner"
set misses 0

proc item {name ok text} {
  global misses report
  set line "[expr {$ok ? "PASS" : "MISS"}] $name: $text"
  puts $line
  puts $report $line
  if {!$ok} { incr misses }
}

proc examples {names} {
  return [expr {[llength $names] ? ", such as [lrange $names 0 3]" : ""}]
}

proc finish {} {
  global misses report report_path corner
  close $report
  if {$misses} {
    puts "CLOCK CHECK FAILED at $corner: $misses misses, report $report_path"
    exit 1
  }
  puts "CLOCK CHECK PASSED at $corner, report $report_path"
}

# cell Liberty of this corner from the flow's run-time copies, beside the slow ones or in a folder of the
# corner's name; the SRAM macros have one view for every corner
set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib $lib_dir/$corner/asap7sc7p5t_*_${corner}_nldm_*.lib]]
item liberty [expr {[llength $libraries] > 0}] "[llength $libraries] cell libraries for $corner in $lib_dir"
if {![llength $libraries]} {
  finish
}
foreach path $libraries { read_liberty $path }
foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }

set unmapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$master getName]
  if {$name ni $unmapped && ![llength [get_lib_cells -quiet */$name]]} { lappend unmapped $name }
}
item liberty_cells [expr {![llength $unmapped]}] "[llength $unmapped] masters in use without a $corner Liberty cell[examples $unmapped]"

read_constraints $flow_dir/../constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# clock nets above the leaves route on M5 to M7, so an estimate takes M5 for every clock wire
set_wire_rc -clock -layer M5

# parasitics from the most complete routing that the database holds
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { set routed 1 }
  if {[llength [$net getGuides]]} { set guided 1 }
  if {$routed} break
}
if {$routed} {
  # timing reads extracted parasitics only through SPEF; without the round trip it took pin loads alone
  # and gave 84 ps of insertion for the 230 um clk_fabric tree, against 200 to 250 ps from sign-off
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $reports/[file rootname [file tail $db_path]]_clocks_$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts $report "parasitics $parasitics"

# inversions from each port to every sink, traced through buffers, inverters and clock gates
set inverted {}
proc trace {port} {
  global block inverted
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $next] }
        }
      } else {
        dict set inverted $iterm $parity
      }
    }
  }
}

# latency of the active rising edge at each register and macro clock pin, from the clock's edge at its port;
# every sink takes its late arrival, so the skew is that of one analysis with the SDC's late derate
puts $report "latency and skew from late arrivals, in ps"
set ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
foreach clock {clk_core clk_fabric} {
  set port [get_property [get_clocks $clock] sources]
  trace [get_full_name $port]
  lassign [lmap edge [[get_clocks $clock] waveform] { expr {$edge * 1e12} }] rise_edge fall_edge
  set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
  set latencies {}
  set untraced {}
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $inverted $iterm] || ![string is double -strict $arrival] || abs($arrival * $ps) > 1e6} {
      lappend untraced [get_full_name $pin]
      continue
    }
    set edge [expr {[dict get $inverted $iterm] ? $fall_edge : $rise_edge}]
    lappend latencies [list [expr {$arrival * $ps - $edge}] [get_full_name $pin]]
  }
  item "sinks $clock" [expr {[llength $latencies] > 0 && ![llength $untraced]}] \
    "[llength $sinks] register and macro clock pins, [llength $untraced] not reached through the tree or without arrival[examples $untraced]"
  if {![llength $latencies]} continue

  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  foreach entry [concat [lrange $latencies 0 4] [lrange $latencies end-4 end]] {
    puts $report [format "  %s %8.1f %s" $clock {*}$entry]
  }
  item "insertion $clock" [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps at %s, limit %.0f ps" $latest $latest_pin $insertion_limit]
  item "skew $clock" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps, from %.1f ps at %s to %.1f ps, limit %.0f ps" $skew $earliest $earliest_pin $latest $skew_limit]
}
puts "parasitics $parasitics, Liberty [join [lmap path $libraries { file tail $path }] { }]"

finish
