source [file join [file dirname [info script]] common.tcl]
source $flow_dir/route_checks.tcl

# faults planted in the globally routed database, in memory only; every one must be named, and
# shapes that keep the rules must pass
read_db $build/global_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_libraries
set ports {clk_core clk_fabric}
set failures {}
proc expect {what misses pattern count} {
  set found [llength [lsearch -all -regexp $misses $pattern]]
  if {$found != $count} {
    lappend ::failures "$what: $found misses match '$pattern', expected $count"
  } else {
    puts "ok: $what ($found)"
  }
}

lassign [clock_nets $block $ports] trunk leaves
if {![llength $trunk] || ![llength $leaves]} { error "no clock trunk or leaf nets to plant faults on" }
set clock_net [lindex $trunk 0]
set signal_net ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && $net ni $trunk && $net ni $leaves} {
    set signal_net $net
    break
  }
}
if {$signal_net eq ""} { error "no unrouted signal net to plant faults on" }
set spot_net [lindex $trunk 1]
foreach net [list $clock_net $signal_net $spot_net] {
  if {[$net getWire] ne "NULL"} { error "[$net getName] is routed already; the self-test needs a globally routed database" }
}

# a spot a gcell inside the core's lower-left corner, far from the trunk net's pins
set core [$block getCoreArea]
set pitch [gcell_pitch $block]
set x [expr {[$core xMin] + $pitch}]
set y [expr {[$core yMin] + $pitch}]
foreach box [terminal_boxes $clock_net [expr {4 * $pitch}]] {
  lassign $box x1 y1 x2 y2
  if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { error "[$clock_net getName] has a pin near the planted spot" }
}

# guides: a trunk guide on M3 and a signal guide on M8 are faults, a trunk guide on M6 is not
set before [lindex [trunk_layer_misses $block guides $ports] 2]
odb::dbGuide_create $clock_net [$tech findLayer M3] [$tech findLayer M3] [odb::new_Rect $x $y [expr {$x + $pitch}] [expr {$y + $pitch}]] 0
odb::dbGuide_create $clock_net [$tech findLayer M6] [$tech findLayer M6] [odb::new_Rect $x $y [expr {$x + 4 * $pitch}] [expr {$y + $pitch}]] 0
odb::dbGuide_create $signal_net [$tech findLayer M8] [$tech findLayer M8] [odb::new_Rect $x $y [expr {$x + $pitch}] [expr {$y + $pitch}]] 0
set after [lindex [trunk_layer_misses $block guides $ports] 2]
expect "trunk guide on M3" $after "^trunk [regsub -all {\W} [$clock_net getName] {\\&}] M3 " 1
expect "trunk guide on M6" $after "^trunk [regsub -all {\W} [$clock_net getName] {\\&}] M6 " 0
expect "all trunk guide misses" $after . [expr {[llength $before] + 1}]
expect "signal guide on M8" [grid_layer_misses $block guides] "^grid [regsub -all {\W} [$signal_net getName] {\\&}] M8 " 1

# wires: a trunk segment on M3, a signal segment on M9 and one along a reserved M7 track are faults;
# a trunk segment on M5 and a signal segment on M7 between reserved tracks are not
proc plant {net layer x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}
set reserved ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    break
  }
}
if {$reserved eq ""} { error "no reserved M7 track in the database" }
set m7_period [expr {3 * 64 * [$block getDbUnitsPerMicron] / 1000}]
plant $clock_net M3 $x $y [expr {$x + 4 * $pitch}] $y
plant $spot_net M5 $x $y $x [expr {$y + 4 * $pitch}]
plant $signal_net M9 $x $y [expr {$x + 4 * $pitch}] $y
plant $signal_net M7 $reserved $y $reserved [expr {$y + 4 * $pitch}]
plant $signal_net M7 [expr {$reserved + $m7_period / 2}] $y [expr {$reserved + $m7_period / 2}] [expr {$y + 4 * $pitch}]

set wires [lindex [trunk_layer_misses $block wires $ports] 2]
expect "trunk wire on M3" $wires "^trunk [regsub -all {\W} [$clock_net getName] {\\&}] M3 " 1
expect "trunk wire on M5" $wires "^trunk [regsub -all {\W} [$spot_net getName] {\\&}] " 0
expect "all trunk wire misses" $wires . 1
expect "signal wire on M9" [grid_layer_misses $block wires] "^grid [regsub -all {\W} [$signal_net getName] {\\&}] M9 " 1
lassign [reserved_track_misses $block] shapes reserved_misses
expect "wire on a reserved M7 track" $reserved_misses "^reserved [regsub -all {\W} [$signal_net getName] {\\&}] M7 " 1
expect "all reserved-track misses" $reserved_misses . 1

# the overflow reader takes the last table and refuses output without one
set table "Total          3993359       1253596           31.39%            10 / 12 / 444"
if {[route_overflow "x\n$table\nTotal 10 5 50.00% 0 / 0 / 0\n"] != 0} { lappend failures "overflow reader took an earlier table" }
if {[route_overflow "$table\n"] != 444} { lappend failures "overflow reader missed 444 tracks" }
if {![catch { route_overflow "no table here\n" }]} { lappend failures "overflow reader passed output without a table" }

if {[llength $failures]} { error "route checks missed planted faults:\n[join $failures \n]" }
puts "route checks named every planted fault and passed the shapes that keep the rules"
