# Experiment of the clock-layer record runs/clock-layers.rst (sixth attempt), not part of the flow: does the
# router refuse copied guides (DRT-0218) because it is called a second time in one session? Two small groups of
# trunk nets are routed one after the other in one session, each alone with its own pin windows open, exactly as
# flow/route_session.tcl routes one group; the flow's own sessions route the same groups one session each.
#   ROUTE_IN=<global_route.odb> ROUTE_GROUPS="<file of net names> <file>" ROUTE_OUT=<folder> FLOW_BUILD=<folder> \
#     FLOW_THREADS=4 openroad -no_splash -threads 4 -exit runs/clock-layers-6.tcl
source flow/backend.tcl
source $flow_dir/route_checks.tcl
source $flow_dir/trunk_route.tcl
read_db $::env(ROUTE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set source_block [[[odb::read_db [odb::dbDatabase_create] $::env(ROUTE_IN)] getChip] getBlock]
# obstruction rectangles over the die outside the windows, as in the fifth attempt's script
proc whole_die_outside {die boxes} {
  set ys [list [$die yMin] [$die yMax]]
  foreach box $boxes { lappend ys [lindex $box 1] [lindex $box 3] }
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set k 0} {$k < [llength $ys] - 1} {incr k} {
    set y1 [lindex $ys $k]
    set y2 [lindex $ys [expr {$k + 1}]]
    if {$y1 < [$die yMin] || $y2 > [$die yMax]} continue
    set spans {}
    foreach box $boxes {
      lassign $box a b c d
      if {$b < $y2 && $d > $y1} { lappend spans [list $a $c] }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a c
      if {$a > $x} { lappend rects [list $x $y1 $a $y2] }
      if {$c > $x} { set x $c }
    }
    if {$x < [$die xMax]} { lappend rects [list $x $y1 [$die xMax] $y2] }
  }
  return $rects
}
set_route_layers
set call 0
foreach list $::env(ROUTE_GROUPS) {
  set file [open $list]
  set names [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] ""]
  close $file
  set routed {}
  foreach name $names { dict set routed $name [$block findNet $name] }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $routed [$net getName]]} {
      $net clearGuides
      copy_guides $net $source_block
    } elseif {[$net getWire] eq "NULL"} {
      $net clearGuides
      $net setSpecial
      lappend held $net
    }
  }
  set windows {}
  dict for {name net} $routed { lappend windows {*}[terminal_boxes $net [expr {int($trunk_window_um * $dbu)}]] }
  set obstructions {}
  foreach name $trunk_obstructed {
    foreach rect [whole_die_outside [$block getDieArea] $windows] {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] {*}$rect]
    }
  }
  incr call
  puts "call $call: [dict size $routed] nets, [llength $obstructions] obstructions"
  set start [clock seconds]
  if {[catch {detailed_route -output_drc $::env(ROUTE_OUT)/call$call.drc -verbose 1} message]} {
    puts "call $call: router stopped after [expr {[clock seconds] - $start}] s: $message"
    exit 1
  }
  puts "call $call: routed in [expr {[clock seconds] - $start}] s, violations [drt::detailed_route_num_drvs]"
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  foreach net $held { $net clearSpecial }
}
