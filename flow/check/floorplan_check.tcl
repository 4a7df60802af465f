set db_path $::env(CHECK_DB)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set limits_path [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : [file join $flow_dir .. signoff voxelizer.limits.toml]}]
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

# placement grid from the rows
set rows [$block getRows]
if {![llength $rows]} { error "$db_path has no rows" }
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# die: the outline the chip sees
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set die_aspect [expr {double($die_width) / $die_height}]
# whole rows and sites cannot give exactly 1.6:1 inside the die area goal, so the width may
# stand off 1.6 times the height by one site
set aspect_off [expr {abs($die_width - 1.6 * $die_height)}]
item die_aspect [expr {abs(5 * $die_width - 8 * $die_height) <= 5 * $site_width}] \
  [format "die %.3f x %.3f um, %.4f:1, width off 1.6 times the height by %.3f um, one site (%.3f um) allowed" \
    [expr {$die_width / $dbu}] [expr {$die_height / $dbu}] $die_aspect [expr {$aspect_off / $dbu}] [expr {$site_width / $dbu}]]
item long_side [expr {$die_width > $die_height}] "long side west to east"

set on_grid [expr {[$die xMin] == 0 && [$die yMin] == 0 && $die_width % $site_width == 0 && $die_height % $row_height == 0}]
item die_grid $on_grid [format "origin %.3f %.3f, %.2f sites of %.3f um by %.2f rows of %.3f um" \
  [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {double($die_width) / $site_width}] [expr {$site_width / $dbu}] \
  [expr {double($die_height) / $row_height}] [expr {$row_height / $dbu}]]

# die area goal from the sign-off limits
set die_area [expr {$die_width * $die_height / ($dbu * $dbu)}]
set goal_script {
import sys, tomllib
with open(sys.argv[1], "rb") as limits:
    goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal.get("figure") == "die_area_um2"]
if len(goals) != 1:
    sys.exit(f"{len(goals)} goals on die_area_um2")
print(float(goals[0]["min"]), float(goals[0]["max"]))
}
if {[catch {exec python3 -c $goal_script $limits_path} goal]} {
  item die_area 0 [format "die %.1f um2, no goal read from %s: %s" $die_area $limits_path [lindex [split $goal \n] end]]
} else {
  lassign $goal area_min area_max
  item die_area [expr {$die_area >= $area_min && $die_area <= $area_max}] [format "die %.1f um2, goal %.0f to %.0f um2" $die_area $area_min $area_max]
}

# core: inside the die, on the grid, holding every row
proc inside {outer inner} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] && [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_grid [expr {[$core xMin] % $site_width == 0 && [$core xMax] % $site_width == 0 && [$core yMin] % $row_height == 0 && [$core yMax] % $row_height == 0}]
set outside 0
foreach row $rows {
  if {![inside $core [$row getBBox]] || [[$row getSite] getName] ne [$site getName]} { incr outside }
}
set margins [list [expr {([$core xMin] - [$die xMin]) / $dbu}] [expr {([$core yMin] - [$die yMin]) / $dbu}] \
  [expr {([$die xMax] - [$core xMax]) / $dbu}] [expr {([$die yMax] - [$core yMax]) / $dbu}]]
item core [expr {[inside $die $core] && $core_grid && $outside == 0}] \
  [format "core %.3f x %.3f um (%.3f:1), %.3f %.3f %.3f %.3f um in from the die's west, south, east and north edges, %d of %d rows outside it or off its site" \
    $core_width $core_height [expr {$core_width / $core_height}] {*}$margins $outside [llength $rows]]

# utilization of the frozen netlist, which sized the core
set frozen_area 0.0
set placed_area 0.0
set added_area 0.0
set added_cells 0
set macro_area 0.0
set scan_flops 0
set plain_flops 0
set macros {}
set added_pattern {^((clkbuf|clkload|clknet|delaybuf|delaynet|cts)_.*|(hold|wire|rebuffer|split|clone|place|input|output|max_cap|max_length|load_slew|fanout|gate_clone)\d*)$}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set name [$master getName]
  if {[$inst isPlaced] && ![string match FILLER* $name] && [$master getType] ne "CORE_SPACER"} {
    set placed_area [expr {$placed_area + $area}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  if {[regexp $added_pattern [$inst getName]]} {
    set added_area [expr {$added_area + $area}]
    incr added_cells
  } else {
    set frozen_area [expr {$frozen_area + $area}]
  }
  if {[string match SDF* $name]} { incr scan_flops }
  if {[string match DFF* $name]} { incr plain_flops }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($frozen_area + $macro_area) / $core_area}]
# the outline is fixed at RTL freeze, and a later RTL change moves ABC's mapping by up to about a percent of
# cell area (0.6% for the scan-enable gates of the SRAM wrappers), so the netlist may fill the frozen core
# to half a point either side of 52%, as the floorplan stage also allows
set tolerance 0.5
item utilization [expr {abs($utilization - 52.0) <= $tolerance}] \
  [format "frozen cells and macros fill %.2f%% of the core (52%% +/- %.1f); all placed cells but fillers %.2f%%, of which %d cells added by the flow %.2f%%" \
    $utilization $tolerance [expr {100.0 * $placed_area / $core_area}] $added_cells [expr {100.0 * $added_area / $core_area}]]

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
  foreach row_box $rows {
    set rbox [$row_box getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} { incr intruding }
  }
}
item halo_rows [expr {$intruding == 0}] "$intruding rows reach into a macro halo"

# pin sides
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
item routing_layers [expr {$layers eq {M2 M7 M5 M7}}] \
  "signals [lindex $layers 0] to [lindex $layers 1], clocks [lindex $layers 2] to [lindex $layers 3] (M2 to M7 and M5 to M7 required), M8 and M9 left to the grid"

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
# next element of a chain: the scan flop whose SI the net reaches, or a scan_out port, through the
# buffers, inverters and delay cells that repair puts on the scan path after the stitch. Each entry
# carries the cells crossed and the inverters among them.
proc follow {net} {
  set nets [list [list $net 0 0]]
  set seen [dict create $net 1]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net crossed inverters
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $crossed $inverters] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $crossed $inverters]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set inverting [string match INV* $master]
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen $next]} continue
          dict set seen $next 1
          lappend nets [list $next [expr {$crossed + 1}] [expr {$inverters + $inverting}]]
        }
      }
    }
  }
  return $found
}
set stitched 0
set chain_misses {}
set on_chains {}
set crossed_cells 0
set inverted_links 0
for {set chain 0} {$chain < 16} {incr chain} {
  set want [expr {$chain < 14 ? "clk_core" : "clk_fabric"}]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  set length 0
  set clocks {}
  set last NULL
  set ended NULL
  set problem ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [follow $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] successors after flop $length"
      break
    }
    lassign [lindex $next 0] kind object crossed inverters
    incr crossed_cells $crossed
    if {$inverters % 2} {
      incr inverted_links
      set problem "odd inverters after flop $length"
    }
    if {$kind eq "port"} { set ended $object; break }
    if {[dict exists $on_chains $object]} {
      set problem "[$object getName] reached twice"
      break
    }
    dict set on_chains $object $chain
    set last $object
    incr length
    dict set clocks [clock_of $last] 1
    set net [[$last findITerm QN] getNet]
  }
  if {$length} { incr stitched }
  if {!$length || $ended ne $out || $problem ne "" || [dict keys $clocks] ne [list $want] || [first_stage $last]} {
    lappend chain_misses [string trim "$chain: $length flops on [expr {[dict size $clocks] ? [dict keys $clocks] : "no clock"}], $problem" ", "]
  }
}
item chains [expr {$stitched == 16 && ![llength $chain_misses] && [dict size $on_chains] == $scan_flops}] \
  "$stitched of 16 chains stitched, [dict size $on_chains] of $scan_flops scan flops on them, $crossed_cells buffers, inverters and delay cells crossed, $inverted_links links inverted, misses: [lrange $chain_misses 0 3]"

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
