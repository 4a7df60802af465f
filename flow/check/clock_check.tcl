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

source $flow_dir/check/corner_session.tcl
set libraries [read_corner_liberty]

read_constraints $flow_dir/../constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set parasitics [read_check_parasitics clocks]
puts $report "parasitics $parasitics"

# latency of the active rising edge at each register and macro clock pin, from the clock's edge at its port;
# every sink takes its late arrival, so the skew is that of one analysis with the SDC's late derate. The
# sinks are the loads of the clock's nets that Liberty marks as clock pins (clock_sinks, flow/common.tcl),
# so a stack bank's write clock counts beside its read clock
puts $report "latency and skew from late arrivals, in ps"

# a pin's arrival property reads the timing graph without building it, and with the extraction just read it
# crashed the session on the routed database; a slack query first builds the graph and its arrivals
sta::worst_slack_cmd max
set ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
set sink_ids {}
foreach clock {clk_core clk_fabric} {
  lassign [clock_sinks $clock] sinks others
  lassign [lmap edge [[get_clocks $clock] waveform] { expr {$edge * 1e12} }] rise_edge fall_edge
  set latencies {}
  set untimed {}
  set macro_pins 0
  foreach entry $sinks {
    lassign $entry pin parity
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { incr macro_pins }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival * $ps) > 1e6} {
      lappend untimed [get_full_name $pin]
      continue
    }
    set edge [expr {$parity ? $fall_edge : $rise_edge}]
    lappend latencies [list [expr {$arrival * $ps - $edge}] [get_full_name $pin]]
  }
  set other_names [lmap pin $others { get_full_name $pin }]
  foreach entry $sinks { dict set sink_ids [[sta::sta_to_db_pin [lindex $entry 0]] getId] 1 }
  item "sinks $clock" [expr {[llength $latencies] > 0 && ![llength $untimed]}] \
    "[llength $sinks] register and macro clock pins ($macro_pins at macros), [llength $untimed] without a clock arrival[examples $untimed]"
  item "loads $clock" [expr {![llength $others]}] \
    "[llength $others] loads of the clock's nets that are neither a tree cell's input nor a clock pin[examples $other_names]"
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
    [format "%.1f ps, from %.1f ps at %s to %.1f ps at %s, limit %.0f ps" $skew $earliest $earliest_pin $latest $latest_pin $skew_limit]
}
# every Liberty clock pin of a register or a macro is a sink of one of the clocks, so that a pin cut off the
# tree, or clocked by no clock, fails here rather than drop out of the figures above
set clock_pin_names {}
set off_tree {}
set clock_pin_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB|ICG)} $master]} continue
  if {![dict exists $clock_pin_names $master]} {
    set names {}
    foreach lib_pin [get_lib_pins -quiet */$master/*] {
      if {[get_property $lib_pin is_clock]} { lappend names [get_full_name $lib_pin] }
    }
    dict set clock_pin_names $master [lsort -unique $names]
  }
  foreach name [dict get $clock_pin_names $master] {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} continue
    incr clock_pin_count
    if {![dict exists $sink_ids [$iterm getId]]} { lappend off_tree "[$inst getName]/$name" }
  }
}
item "clock pins" [expr {$clock_pin_count > 0 && ![llength $off_tree]}] \
  "$clock_pin_count register and macro clock pins, [llength $off_tree] not a sink of clk_core or clk_fabric[examples $off_tree]"
puts "parasitics $parasitics, Liberty [join [lmap path $libraries { file tail $path }] { }]"

finish
