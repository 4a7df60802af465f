set trunk_layers {M5 M6 M7}
set grid_layers {M8 M9}

# nets of the clock trees, traced from the clock ports through buffers, inverters and clock gates;
# a leaf net clocks a register or an SRAM, every other one is trunk
proc clock_nets {block ports} {
  set trunk {}
  set leaves {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $port has no net" }
    lappend nets [$bterm getNet]
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net } else { lappend trunk $net }
  }
  return [list $trunk $leaves]
}

proc gcell_pitch {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "the database has no gcell grid" }
  set xs [$grid getGridX]
  if {[llength $xs] < 2} { error "the gcell grid has fewer than two columns" }
  return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

# terminal boxes of a net, grown by the reach
proc terminal_boxes {net reach} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc inside_any {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2} { return 1 }
  }
  return 0
}

proc microns {block x1 y1 x2 y2} {
  set dbu [$block getDbUnitsPerMicron]
  return [format "(%.3f %.3f) (%.3f %.3f)" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# metal boxes of a wire as {layer x1 y1 x2 y2}, every box of each via placed at the via's origin (a via's bounding
# box is not centred on its origin where its enclosures differ); with cuts set, the vias' cut boxes as well. The
# router's patches are not path shapes: held_wire_boxes in flow/trunk_route.tcl reads them.
proc wire_path_boxes {wire {cuts 0}} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {!$cuts && [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

# wire segments of a net as {layer x1 y1 x2 y2}; a via gives one box a metal layer
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  return [wire_path_boxes $wire]
}

proc guide_shapes {net} {
  set shapes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend shapes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

# kind is guides or wires
proc trunk_layer_misses {block kind ports} {
  lassign [clock_nets $block $ports] trunk leaves
  set reach [gcell_pitch $block]
  set misses {}
  foreach net $trunk {
    set boxes [terminal_boxes $net $reach]
    foreach shape [expr {$kind eq "guides" ? [guide_shapes $net] : [wire_shapes $net]}] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer in $::trunk_layers || [inside_any $boxes $x1 $y1 $x2 $y2]} continue
      lappend misses "trunk [$net getName] $layer [microns $block $x1 $y1 $x2 $y2]"
    }
  }
  return [list [llength $trunk] [llength $leaves] $misses]
}

proc grid_layer_misses {block kind} {
  set misses {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach shape [expr {$kind eq "guides" ? [guide_shapes $net] : [wire_shapes $net]}] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer in $::grid_layers} { lappend misses "grid [$net getName] $layer [microns $block $x1 $y1 $x2 $y2]" }
    }
  }
  return $misses
}

# reserved tracks are the floorplan's obstructions on M6 and M7, each across the die
proc reserved_track_misses {block} {
  set spans {M6 {} M7 {}}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {![dict exists $spans $layer]} continue
    if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
      dict lappend spans $layer [list [$box yMin] [$box yMax]]
    } else {
      dict lappend spans $layer [list [$box xMin] [$box xMax]]
    }
  }
  dict for {layer list} $spans {
    if {![llength $list]} { error "no reserved-track obstructions on $layer" }
    set sorted [lsort -integer -index 0 $list]
    dict set spans $layer [list [lmap span $sorted {lindex $span 0}] [lmap span $sorted {lindex $span 1}]]
  }
  set misses {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {![dict exists $spans $layer]} continue
      incr count
      lassign [dict get $spans $layer] lows highs
      if {$layer eq "M6"} { lassign [list $y1 $y2] low high } else { lassign [list $x1 $x2] low high }
      set index [lsearch -sorted -integer -bisect $lows [expr {$high - 1}]]
      if {$index >= 0 && [lindex $highs $index] > $low} {
        lappend misses "reserved [$net getName] $layer [microns $block $x1 $y1 $x2 $y2]"
      }
    }
  }
  return [list $count $misses]
}

# overflow from the global router's last congestion table
proc route_overflow {log} {
  set total ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} { set total $value }
  }
  if {$total eq ""} { error "no congestion table in the global router's output" }
  return $total
}
