# one call of the detailed router in a session of its own, started by route_session in flow/trunk_route.tcl:
#   ROUTE_IN      database to route
#   ROUTE_OUT     database written after the call
#   ROUTE_NETS    file of net names. Not empty: those nets lose any wire and are routed alone, with M2 to M4
#                 obstructed except the windows at their own pins; every other net keeps its wires, and a net
#                 without wires waits as a special net without guides. Empty: every signal and clock net without
#                 wires is routed, around the wires in place.
#   ROUTE_GUIDES  database whose global routes the routed nets take
#   ROUTE_DRC     the router's violation report
#   ROUTE_MEND    1 when the nets are routed again among every other wire: obstructions are cut by gcell
# In both cases the wires in place are held for the call (hold_wires in flow/trunk_route.tcl): the router sees
# them as obstructions, near the routed nets' global routes when nets are named, everywhere when not.
source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl
source $flow_dir/trunk_route.tcl

read_db $::env(ROUTE_IN)
set block [ord::get_db_block]
# The router stored its pin access points in the database at each earlier call. With held nets' pins among
# them, the router crashed as it wrote the new ones back (signal 11 in dbITerm::setAccessPoint, from
# io::Writer::updateDbAccessPoints); it computes them again for the nets that it routes, so the old ones go.
foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set source_block [[[odb::read_db [odb::dbDatabase_create] $::env(ROUTE_GUIDES)] getChip] getBlock]

set file [open $::env(ROUTE_NETS)]
set names [lsort -unique [split [string trim [read $file]] \n]]
close $file
set names [lsearch -all -inline -not -exact $names ""]

set routed {}
set held {}
set kept {}
if {[llength $names]} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name to route" }
    dict set routed $name $net
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $routed [$net getName]]} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $net clearGuides
      copy_guides $net $source_block
    } elseif {[$net getWire] eq "NULL"} {
      # the router reads the guides of a special net and stops on them, so a waiting net has none
      $net clearGuides
      $net setSpecial
      lappend held $net
    } else {
      lappend kept $net
    }
  }
  set windows {}
  dict for {name net} $routed { lappend windows {*}[terminal_boxes $net [expr {int($trunk_window_um * $dbu)}]] }
  set obstructions {}
  set mend [expr {[info exists ::env(ROUTE_MEND)] && $::env(ROUTE_MEND)}]
  foreach rect [trunk_obstructions $block [dict values $routed] $windows $mend] {
    lassign $rect name x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} { lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2] }
  }
  # wires in place are held where the routed nets' global routes, grown by two gcells, can reach them
  set pitch [gcell_pitch $block]
  set areas {}
  dict for {name net} $routed {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend areas [list [expr {[$box xMin] - 2 * $pitch}] [expr {[$box yMin] - 2 * $pitch}] \
        [expr {[$box xMax] + 2 * $pitch}] [expr {[$box yMax] + 2 * $pitch}]]
    }
  }
  lassign [hold_wires $block $kept [lsort -unique $areas]] hold_records hold_obstructions
  puts "routing [dict size $routed] nets alone with [llength $windows] pin windows open in $trunk_obstructed\
    ([llength $obstructions] obstructions); [llength $kept] nets keep their wires, held as\
    [llength $hold_obstructions] obstructions; [llength $held] wait"
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      lappend kept $net
      continue
    }
    $net clearGuides
    if {[copy_guides $net $source_block]} {
      dict set routed [$net getName] $net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "net [$net getName] has [llength [$net getITerms]] cell pins and [llength [$net getBTerms]] ports but no global route"
    }
  }
  lassign [hold_wires $block $kept all] hold_records hold_obstructions
  puts "routing [dict size $routed] nets around [llength $kept] nets that keep their wires, held as\
    [llength $hold_obstructions] obstructions"
}

set_route_layers
set start [clock seconds]
detailed_route -output_drc $::env(ROUTE_DRC) -drc_report_iter_step 5 -verbose 1
set seconds [expr {[clock seconds] - $start}]
set violations [drt::detailed_route_num_drvs]

if {[llength $names]} {
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  foreach net $held { $net clearSpecial }
}
release_wires $hold_records $hold_obstructions
set unrouted {}
dict for {name net} $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "[llength $unrouted] nets without wire after the route: [lrange $unrouted 0 9]" }
write_db $::env(ROUTE_OUT)
puts "ROUTED $seconds $violations"
