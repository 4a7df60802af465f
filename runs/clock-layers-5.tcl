# Experiment of the clock-layer record runs/clock-layers.rst (fifth attempt), not part of the flow: the trunk is
# routed alone as in the third attempt, but in groups. Two trunk nets whose pin windows lie within SEPARATION_UM of
# each other go to different groups, and each group is routed with only its own windows open in M2 to M4, so that
# no net can drop into a window of another net. Groups routed earlier keep their wires.
#   WINDOW_UM=0.25 SEPARATION_UM=2 CLOCK_ROUTE_DB=<global_route.odb> CLOCK_ROUTE_OUT=<folder> FLOW_BUILD=<folder> \
#     FLOW_THREADS=3 openroad -no_splash -threads 3 -exit runs/clock-layers-5.tcl
source flow/backend.tcl
source $flow_dir/route_checks.tcl
read_db $::env(CLOCK_ROUTE_DB)
set out $::env(CLOCK_ROUTE_OUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [clock_nets $block {clk_core clk_fabric}] trunk leaves

# every other net waits, without guides
set keep {}
foreach net $trunk { dict set keep [$net getName] 1 }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $keep [$net getName]]} continue
  $net setSpecial
  $net clearGuides
}

# pin windows of each trunk net
set grow [expr {int($::env(WINDOW_UM) * $dbu)}]
set windows {}
foreach net $trunk {
  set boxes {}
  foreach it [$net getITerms] {
    set b [$it getBBox]
    lappend boxes [list [expr {[$b xMin]-$grow}] [expr {[$b yMin]-$grow}] [expr {[$b xMax]+$grow}] [expr {[$b yMax]+$grow}]]
  }
  foreach bt [$net getBTerms] {
    set b [$bt getBBox]
    lappend boxes [list [expr {[$b xMin]-$grow}] [expr {[$b yMin]-$grow}] [expr {[$b xMax]+$grow}] [expr {[$b yMax]+$grow}]]
  }
  dict set windows $net $boxes
}

# conflicts between nets with windows closer than the separation
set separation [expr {int($::env(SEPARATION_UM) * $dbu)}]
set conflicts {}
foreach net $trunk { dict set conflicts $net {} }
for {set i 0} {$i < [llength $trunk]} {incr i} {
  set a [lindex $trunk $i]
  for {set j [expr {$i + 1}]} {$j < [llength $trunk]} {incr j} {
    set b [lindex $trunk $j]
    set near 0
    foreach wa [dict get $windows $a] {
      lassign $wa ax1 ay1 ax2 ay2
      foreach wb [dict get $windows $b] {
        lassign $wb bx1 by1 bx2 by2
        if {$bx1 - $ax2 < $separation && $ax1 - $bx2 < $separation && $by1 - $ay2 < $separation && $ay1 - $by2 < $separation} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near} {
      dict lappend conflicts $a $b
      dict lappend conflicts $b $a
    }
  }
}

# greedy colouring, most conflicts first
set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::conflicts $b]] - [llength [dict get $::conflicts $a]]}
}}} $trunk]
set group {}
set groups 0
foreach net $order {
  set used {}
  foreach other [dict get $conflicts $net] {
    if {[dict exists $group $other]} { dict set used [dict get $group $other] 1 }
  }
  set colour 0
  while {[dict exists $used $colour]} { incr colour }
  dict set group $net $colour
  if {$colour + 1 > $groups} { set groups [expr {$colour + 1}] }
}
puts "trunk nets [llength $trunk], groups $groups"
for {set g 0} {$g < $groups} {incr g} {
  set members {}
  dict for {net colour} $group { if {$colour == $g} { lappend members $net } }
  puts "group $g: [llength $members] nets"
}

# obstruction rectangles over the die outside a set of windows
proc outside_windows {die boxes} {
  set ys [list [$die yMin] [$die yMax]]
  foreach w $boxes { lappend ys [lindex $w 1] [lindex $w 3] }
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set k 0} {$k < [llength $ys] - 1} {incr k} {
    set y0 [lindex $ys $k]
    set y1 [lindex $ys [expr {$k + 1}]]
    if {$y0 < [$die yMin] || $y1 > [$die yMax]} continue
    set xs {}
    foreach w $boxes {
      lassign $w a b c d
      if {$b < $y1 && $d > $y0} { lappend xs [list $a $c] }
    }
    set xs [lsort -integer -index 0 $xs]
    set x [$die xMin]
    foreach span $xs {
      lassign $span a c
      if {$a > $x} { lappend rects [list $x $y0 $a $y1] }
      if {$c > $x} { set x $c }
    }
    if {$x < [$die xMax]} { lappend rects [list $x $y0 [$die xMax] $y1] }
  }
  return $rects
}

# guides of each group come back from the source database when its turn comes, since the router reads the
# guides of a net held as special and then stops on them
set source_db [odb::read_db [odb::dbDatabase_create] $::env(CLOCK_ROUTE_DB)]
set source_block [[$source_db getChip] getBlock]
proc restore_guides {net} {
  global source_block tech
  set source_net [$source_block findNet [$net getName]]
  foreach guide [$source_net getGuides] {
    set layer [$tech findLayer [[$guide getLayer] getName]]
    set via_layer [$tech findLayer [[$guide getViaLayer] getName]]
    set copy [odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
}
foreach net $trunk { $net clearGuides }

set_route_layers
set die [$block getDieArea]
set total 0
for {set g 0} {$g < $groups} {incr g} {
  set boxes {}
  dict for {net colour} $group {
    if {$colour == $g} {
      $net clearSpecial
      restore_guides $net
      lappend boxes {*}[dict get $windows $net]
    } elseif {$colour > $g} {
      $net setSpecial
    }
  }
  set obstructions {}
  foreach layer {M2 M3 M4} {
    set l [$tech findLayer $layer]
    foreach r [outside_windows $die $boxes] { lappend obstructions [odb::dbObstruction_create $block $l {*}$r] }
  }
  set t [clock seconds]
  detailed_route -output_drc $out/drc_group$g.rpt -verbose 0
  set took [expr {[clock seconds] - $t}]
  incr total $took
  puts "group $g: [llength $obstructions] obstructions, route took $took s, violations [drt::detailed_route_num_drvs]"
  foreach o $obstructions { odb::dbObstruction_destroy $o }
}
puts "trunk routed in $total s"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  $net clearSpecial
}
write_db $out/grouped.odb
lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] tn ln misses
puts "grouped trunk misses: [llength $misses]"
foreach m $misses { puts "grouped $m" }
