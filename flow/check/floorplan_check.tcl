# floorplan and scan targets on a placed database: openroad -exit floorplan_check.tcl with CHECK_DB set
set db_path $::env(CHECK_DB)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
read_db $db_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc item {name ok text} {
  global misses
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "MISS $name: $text"
    incr misses
  }
}

# outline and utilization
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$core_width / $core_height}]
item aspect [expr {abs($aspect - 1.6) <= 0.032}] [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
item long_side [expr {$core_width > $core_height}] "long side west to east"

set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set plain_flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name]} { incr scan_flops }
  if {[string match DFF* $name]} { incr plain_flops }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
item utilization [expr {abs($utilization - 52.0) <= 2.0}] [format "cells and macros fill %.1f%% of the core (52%% planned)" $utilization]

# macros: ten, mirrored only, halos, north row and south pair
item macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"
set core_top [expr {[$core yMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  item "orient $name" [expr {$orient in {R0 MY MX R180}}] "$master $orient"
  item "halo $name" [expr {[$inst getHalo] ne "NULL"}] "keep-out halo present"
  item "fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "status [$inst getPlacementStatus]"
  set box [$inst getBBox]
  if {$master eq "fakeram7_256x32"} {
    item "south $name" [expr {[$box yMin] / $dbu - $core_bottom < 5.0}] [format "bottom at %.2f um" [expr {[$box yMin] / $dbu}]]
  } else {
    item "north $name" [expr {$core_top - [$box yMax] / $dbu < 5.0}] [format "top at %.2f um" [expr {[$box yMax] / $dbu}]]
  }
}

# pin sides
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
      set best {}
      foreach {distance side} $distances {
        if {$best eq "" || $distance < $best} { set best $distance; set found $side }
      }
      return [list $found $y]
    }
  }
  return {none 0}
}
set sides {in_* north clk_core north rst_core_n north scan_* north out_* south map_in* west map_out* east clk_fabric west rst_fabric_n west}
set wrong {}
set counted 0
set map_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lassign [pin_side $bterm] side y
  foreach {pattern want} $sides {
    if {[string match $pattern $name]} {
      incr counted
      if {$side ne $want} { lappend wrong "$name on $side" }
      break
    }
  }
  if {[regexp {^map_(in|out)\[(\d+)\]$} $name -> direction bit]} { dict set map_y $direction $bit $y }
}
item pin_sides [expr {![llength $wrong] && $counted > 0}] "$counted pins checked, wrong: [lrange $wrong 0 5]"
set unaligned 0
for {set bit 0} {$bit < 272} {incr bit} {
  if {![dict exists $map_y in $bit] || ![dict exists $map_y out $bit] || [dict get $map_y in $bit] != [dict get $map_y out $bit]} { incr unaligned }
}
item passthrough_alignment [expr {$unaligned == 0}] "map_in and map_out bits at different y: $unaligned of 272"

# reserved tracks blocked on M6 and M7
foreach {name step} {M6 5 M7 3} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $name} continue
    if {$horizontal} {
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
      dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
    } else {
      if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set open 0
  set reserved 0
  for {set index 0} {$index < [llength $positions]} {incr index $step} {
    incr reserved
    if {![dict exists $blocked [lindex $positions $index]]} { incr open }
  }
  item "reserved $name" [expr {$open == 0 && $reserved > 0}] "$reserved reserved tracks, $open not blocked across the die"
}

# routing layers in the flow settings
set file [open $flow_dir/floorplan.tcl]
set text [read $file]
close $file
item routing_layers [regexp -- {set_routing_layers -signal M2-M7 -clock M4-M7} $text] "signals M2 to M7, clocks M4 to M7"

# scan flops
item scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan"

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
