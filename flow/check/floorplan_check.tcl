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
set added_area 0.0
set added_cells 0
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
  # the planned 52% counts the synthesized cells with scan; the cells that placement repair, the clock
  # trees and hold repair add are counted apart, so that the item holds at every stage
  if {[regexp {^(clkbuf|clkload|clone|rebuffer|load_slew|wire|hold|split|input|output|delay)} [$inst getName]]} {
    set added_area [expr {$added_area + $area}]
    incr added_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDF* $name]} { incr scan_flops }
  if {[string match DFF* $name]} { incr plain_flops }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set added [expr {100.0 * $added_area / ($core_width * $core_height)}]
item utilization [expr {abs($utilization - 52.0) <= 2.0}] \
  [format "synthesized cells and macros fill %.1f%% of the core (52%% planned); %d cells added by the flow take %.1f%% more" $utilization $added_cells $added]

# macros: ten, mirrored only, halos, north row and south pair
item macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"
set core_top [expr {[$core yMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  item "orient $name" [expr {$orient in {R0 MY MX}}] "$master $orient"
  set halo [$inst getHalo]
  item "halo $name" [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) > 0}] "keep-out halo present"
  item "fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "status [$inst getPlacementStatus]"
  set box [$inst getBBox]
  if {$master eq "fakeram7_256x32"} {
    item "south $name" [expr {[$box yMin] / $dbu - $core_bottom < 5.0}] [format "bottom at %.2f um" [expr {[$box yMin] / $dbu}]]
  } else {
    item "north $name" [expr {$core_top - [$box yMax] / $dbu < 5.0}] [format "top at %.2f um" [expr {[$box yMax] / $dbu}]]
  }
}

# north row west to east: queue, job table facing across the spine channel, stack pairs
proc macro_named {master pattern} {
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} { return $inst }
  }
  return NULL
}
set row [list [macro_named fakeram7_64x256 {desc_queue}] [macro_named fakeram7_64x256 {job_table\..*lo}] [macro_named fakeram7_64x256 {job_table\..*hi}]]
foreach bank {0 1 2 3 4} { lappend row [macro_named fakeregfile_128x64 "g_bank\\\\?\\\[$bank\\\\?\\\]"] }
set ordered [expr {"NULL" ni $row}]
if {$ordered} {
  for {set index 1} {$index < [llength $row]} {incr index} {
    if {[[[lindex $row $index] getBBox] xMin] < [[[lindex $row [expr {$index - 1}]] getBBox] xMax]} { set ordered 0 }
  }
}
item north_row_order $ordered "descriptor queue, job table low and high, stack banks 0 to 4 from west to east"
if {"NULL" ni $row} {
  item spine_channel [expr {[[lindex $row 1] getOrient] eq "MY" && [[lindex $row 2] getOrient] eq "R0"}] \
    "job table macros face each other: [[lindex $row 1] getOrient] [[lindex $row 2] getOrient]"
}

# no row reaches into a macro's halo
set intruding 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} continue
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach row_box [$block getRows] {
    set rbox [$row_box getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} { incr intruding }
  }
}
item halo_rows [expr {$intruding == 0}] "$intruding rows reach into a macro halo"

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

# routing layers as the flow set them in the database
set layers {}
foreach getter {getMinRoutingLayer getMaxRoutingLayer getMinLayerForClock getMaxLayerForClock} {
  set level [$block $getter]
  set layer [$tech findRoutingLayer $level]
  lappend layers [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}
# the floorplan gives clocks M4 to M7 for the placement estimates; the routing stages narrow them to M5 to M7
item routing_layers [expr {[lrange $layers 0 1] eq {M2 M7} && [lindex $layers 2] in {M4 M5} && [lindex $layers 3] eq "M7"}] "signals [lindex $layers 0] to [lindex $layers 1], clocks [lindex $layers 2] to [lindex $layers 3], M8 and M9 left to the grid"

# scan flops
item scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan"

# chains: each scan_in through SI and QN to its scan_out, on one clock, 0 to 13 on clk_core and 14, 15 on clk_fabric
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
        }
      }
    }
    set net $next
  }
  return none
}
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] in {rst_core_n rst_fabric_n}}] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}
# next element of a chain: the scan flop whose SI the net reaches, through buffers, inverters and hold
# repair's delay cells, or a scan_out port
proc follow {net} {
  set nets [list $net]
  set found {}
  for {set count 0} {$count < 4096 && [llength $nets]} {incr count} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}
set stitched 0
set chain_misses {}
set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set want [expr {$chain < 14 ? "clk_core" : "clk_fabric"}]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last NULL
  set ended NULL
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [follow $net]
    if {[llength $next] != 1} break
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} { set ended $object; break }
    set last $object
    incr length
    dict set clocks [clock_of $last] 1
    set net [[$last findITerm QN] getNet]
  }
  if {$length} { incr stitched }
  incr on_chains $length
  if {!$length || $ended ne $out || [dict keys $clocks] ne [list $want] || [first_stage $last]} {
    lappend chain_misses "$chain: $length flops on [dict keys $clocks]"
  }
}
item chains [expr {$stitched == 16 && ![llength $chain_misses] && $on_chains == $scan_flops}] \
  "$stitched of 16 chains stitched, $on_chains of $scan_flops scan flops on them, misses: [lrange $chain_misses 0 3]"

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
