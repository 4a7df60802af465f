# manufacturability rules on a routed database: openroad -exit rules.tcl with CHECK_DB set
set db_path $::env(CHECK_DB)
read_db $db_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $::env(FLOW_BUILD)/reports
set report_path $::env(FLOW_BUILD)/reports/[file rootname [file tail $db_path]]_rules.txt
set report [open $report_path w]
puts $report "manufacturability rules of $db_path"
set misses 0
set offenders {}

proc item {name ok text} {
  global misses report offenders
  set line "[expr {$ok ? "PASS" : "MISS"}] $name: $text"
  puts $line
  puts $report $line
  if {!$ok} { incr misses }
  if {[dict exists $offenders $name]} {
    set index 0
    foreach offender [dict get $offenders $name] {
      if {$index < 5} { puts "  $name: $offender" }
      puts $report "  $name: $offender"
      incr index
    }
    if {$index > 5} { puts "  ... [expr {$index - 5}] more in $::report_path" }
  }
}

proc offender {name text} {
  dict lappend ::offenders $name $text
}

proc um {value} { return [format %.3f [expr {$value / $::dbu}]] }

# metal enclosures of a via placed at x y
set via_boxes {}
proc via_shapes {via x y} {
  global via_boxes
  set name [$via getName]
  if {![dict exists $via_boxes $name]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set via_boxes $name $boxes
  }
  set shapes {}
  foreach box [dict get $via_boxes $name] {
    lassign $box layer x1 y1 x2 y2
    lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $shapes
}

# shapes of a wire, each {wire layer x1 y1 x2 y2} or {via via x y}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        lappend shapes [list via $via $x $y]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# clock tree from the ports through buffers, inverters and clock gates
proc tree_cell {master} { return [regexp {^(BUF|INV|HB|ICG)} [$master getName]] }
set clock_ports {clk_core clk_fabric}
set leaf_nets {}
set upper_nets {}
set other_sinks 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    offender clock_tree "port $port missing or unconnected"
    continue
  }
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    set children {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {![$master isBlock] && [tree_cell $master] && $pin in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend children [$output getNet] }
        }
      } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr registers
      } else {
        incr other_sinks
      }
    }
    if {$registers} {
      lappend leaf_nets $net
    } elseif {[llength $children]} {
      lappend upper_nets $net
    }
    lappend nets {*}$children
  }
}

# clock nets above the leaf level on M5 to M7
# Every tree cell has its pins on M1, so the via stack and short patches that reach them are pin access
# rather than routing: shapes below M5 within pin_reach of the net's own cells and ports are counted apart.
set pin_reach [expr {int(0.5 * $dbu)}]
set lowest [[$tech findLayer M5] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
set unrouted 0
set upper_shapes 0
set pin_access 0
set outside 0
foreach net $upper_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    offender clock_layers "net [$net getName]: no wire"
    continue
  }
  set zones {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend zones [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
      [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend zones [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
          [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
      }
    }
  }
  foreach shape [wire_shapes $wire] {
    incr upper_shapes
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set low [[$via getBottomLayer] getRoutingLevel]
      set high [[$via getTopLayer] getRoutingLevel]
      set name [$via getName]
      lassign [list $x $y $x $y] x1 y1 x2 y2
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      set low [$layer getRoutingLevel]
      set high $low
      set name [$layer getName]
    }
    if {$low >= $lowest && $high <= $highest} continue
    set near_pin 0
    if {$high <= $highest} {
      foreach zone $zones {
        lassign $zone zx1 zy1 zx2 zy2
        if {$x1 >= $zx1 && $x2 <= $zx2 && $y1 >= $zy1 && $y2 <= $zy2} {
          set near_pin 1
          break
        }
      }
    }
    if {$near_pin} {
      incr pin_access
      continue
    }
    incr outside
    offender clock_layers "net [$net getName]: $kind $name at ([um $x1] [um $y1]) to ([um $x2] [um $y2])"
  }
}
puts $report "clock nets: [llength $upper_nets] above the leaf level, [llength $leaf_nets] leaf, $other_sinks other clock sinks"
item clock_tree [expr {[llength $upper_nets] > 0 && ![dict exists $offenders clock_tree]}] \
  "[llength $upper_nets] clock nets above the leaf level and [llength $leaf_nets] leaf nets traced from [join $clock_ports {, }]"
item clock_layers [expr {[llength $upper_nets] > 0 && !$unrouted && !$outside}] \
  "[llength $upper_nets] nets above the leaf level, $unrouted without wire, $upper_shapes shapes, $outside off M5 to M7, $pin_access more below M5 within [um $pin_reach] um of a pin's cell"

# one site of free space beside padded cells; fillers and decaps may stand in it, any other cell may not
set rows [$block getRows]
set site_width 0
set row_height 0
set row_base 0
if {[llength $rows]} {
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_base [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
}
set row_cells {}
set padded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  set name [$master getName]
  set pad [expr {[string match SDF* $name] || [string match ICG* $name] || $inputs >= 4}]
  incr padded $pad
  set box [$inst getBBox]
  if {!$row_height} continue
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last [expr {([$box yMax] - 1 - $row_base) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend row_cells [expr {$row_base + $row * $row_height}] [list [$box xMin] [$box xMax] $pad $inst]
  }
}
set crowded 0
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] left_x1 left_x2 left_pad left
    lassign [lindex $cells $index] right_x1 right_x2 right_pad right
    set gap [expr {$right_x1 - $left_x2}]
    if {$gap >= $site_width || !($left_pad || $right_pad)} continue
    foreach {pad inst side other} [list $left_pad $left right $right $right_pad $right left $left] {
      if {!$pad} continue
      incr crowded
      offender padding "[$inst getName] ([[$inst getMaster] getName]) at ([um [[$inst getBBox] xMin]] [um $y]):\
        [$other getName] ([[$other getMaster] getName]) [um $gap] um to the $side"
    }
  }
}
item padding [expr {$site_width > 0 && $padded > 0 && !$crowded}] \
  "$padded padded cells, $crowded sides with another cell closer than one site ([um $site_width] um); fillers and decaps allowed"

# reserved tracks: every fifth M6 and every third M7 from the die's lower-left, kept clear to the layer's spacing
set reserved {}
foreach {name step} {M6 5 M7 3} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    offender reserved_tracks "no $name track grid"
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set positions [lsort -integer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
  set tracks {}
  for {set index 0} {$index < [llength $positions]} {incr index $step} { lappend tracks [lindex $positions $index] }
  dict set reserved $name [list $horizontal [expr {[$layer getWidth] / 2}] $tracks]
  puts $report "reserved $name tracks: [llength $tracks] of [llength $positions], first at [um [lindex $tracks 0]] um"
}

# first reserved track within reach of a shape, or an empty string
proc reserved_near {layer x1 y1 x2 y2} {
  global reserved
  set name [$layer getName]
  if {![dict exists $reserved $name]} { return "" }
  lassign [dict get $reserved $name] horizontal half tracks
  set reach [expr {$half + [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}]]}]
  lassign [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}] low high
  set index [expr {[lsearch -integer -sorted -bisect $tracks [expr {$low - $reach}]] + 1}]
  if {$index >= [llength $tracks]} { return "" }
  set track [lindex $tracks $index]
  return [expr {$track < $high + $reach ? $track : ""}]
}

set routed_nets 0
set unrouted_nets 0
set checked 0
set intruders 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted_nets
      offender routed "net [$net getName]: [llength [$net getITerms]] cell pins and [llength [$net getBTerms]] ports, no wire"
    }
    continue
  }
  incr routed_nets
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set boxes [via_shapes $via $x $y]
    } else {
      set boxes [list [lrange $shape 1 end]]
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {![dict exists $reserved [$layer getName]]} continue
      incr checked
      set track [reserved_near $layer $x1 $y1 $x2 $y2]
      if {$track eq ""} continue
      incr intruders
      offender reserved_tracks "net [$net getName]: [lindex $shape 0] on [$layer getName] at ([um $x1] [um $y1]) to ([um $x2] [um $y2]), track at [um $track]"
    }
  }
}
item routed [expr {$routed_nets > 0 && !$unrouted_nets}] "$routed_nets signal and clock nets carry wires, $unrouted_nets with two or more pins carry none"
item reserved_tracks [expr {[dict size $reserved] == 2 && $routed_nets > 0 && !$intruders}] \
  "$checked signal and clock shapes on M6 and M7 examined, $intruders on or within spacing of a reserved track"

# power shapes against the same tracks
set power_checked 0
set power_intruders 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        set boxes [via_shapes $via $x $y]
      } else {
        set boxes [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach shape $boxes {
        lassign $shape layer x1 y1 x2 y2
        if {![dict exists $reserved [$layer getName]]} continue
        incr power_checked
        set track [reserved_near $layer $x1 $y1 $x2 $y2]
        if {$track eq ""} continue
        incr power_intruders
        offender reserved_tracks_power "net [$net getName]: [$layer getName] at ([um $x1] [um $y1]) to ([um $x2] [um $y2]), track at [um $track]"
      }
    }
  }
}
item reserved_tracks_power [expr {$power_checked > 0 && !$power_intruders}] \
  "$power_checked grid shapes on M6 and M7 examined, $power_intruders on or within spacing of a reserved track"

close $report
if {$misses} {
  puts "RULES CHECK FAILED: $misses misses, report $report_path"
  exit 1
}
puts "RULES CHECK PASSED, report $report_path"
