# threshold-voltage mix of the standard cells: openroad -exit vt_mix.tcl with CHECK_DB set
set db_path $::env(CHECK_DB)
set slvt_limit 0.32
read_db $db_path
set block [ord::get_db_block]
file mkdir $::env(FLOW_BUILD)/reports
set report_path $::env(FLOW_BUILD)/reports/[file rootname [file tail $db_path]]_vt.txt
set report [open $report_path w]
puts $report "vt mix of $db_path"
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

# flavor from the master suffix; taps, fillers and decaps are physical only and left out, tie cells count
set flavors {SL SLVT L LVT R RVT}
set counts {SL 0 L 0 R 0}
set physical 0
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend unparsed "[$inst getName] ([$master getName])"
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

item cells [expr {$cells > 0}] "$cells standard cells counted, $physical taps, fillers and decaps left out"
item flavor_names [expr {![llength $unparsed]}] "[llength $unparsed] cells without an ASAP7 Vt suffix[examples $unparsed]"
foreach {suffix name} $flavors {
  set share [expr {$cells ? 100.0 * [dict get $counts $suffix] / $cells : 0.0}]
  set line [format "%-4s %6d cells %5.1f%%" $name [dict get $counts $suffix] $share]
  puts $line
  puts $report $line
}
set slvt_share [expr {$cells ? double([dict get $counts SL]) / $cells : 1.0}]
item slvt_share [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "SLVT %.1f%% of cells, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

close $report
if {$misses} {
  puts "VT CHECK FAILED: $misses misses, report $report_path"
  exit 1
}
puts "VT CHECK PASSED, report $report_path"
