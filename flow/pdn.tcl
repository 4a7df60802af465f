source [file join [file dirname [info script]] common.tcl]

read_db $build/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M5 to M8 stacks must land between reserved tracks: single-cut stacks, M5 straps midway between two
# reserved M7 tracks, M8 straps on the M6 track two above a reserved one, pitches in whole periods. The M5
# pitch is short enough that every channel between macros holds both nets, since pdngen's channel repair
# would otherwise add a strap off the period. pdngen counts an offset to the strap's centre.
set core [$block getCoreArea]
set m6_period [expr {5 * 0.064}]
set m7_period [expr {3 * 0.064}]
proc period_offset {start first period} {
  set offset [expr {$first - $start}]
  return [expr {$offset - floor($offset / $period) * $period}]
}
set m5_width 0.12
set m5_pitch [expr {16 * $m7_period}]
set m5_offset [period_offset [expr {[$core xMin] / double($dbu)}] [expr {0.016 + 1.5 * 0.064}] $m7_period]
set m8_width 1.0
set m8_pitch [expr {32 * $m6_period}]
set m8_offset [period_offset [expr {[$core yMin] / double($dbu)}] [expr {0.016 + 2 * 0.064}] $m6_period]
set m9_width 1.6
set m9_pitch 20.0

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro supply pins are M4 bars, reached by M5 straps. Over a register file the core straps left six
# single-cut stacks to M8, which set the block's IR drop, so the small macros get straps of their own: a
# pair every few reserved-track periods, power one or two periods after ground. The 64x256 RAMs, under most
# of the wiring that crosses macros, keep the core straps.
set macro_m5_periods [dict create fakeregfile_128x64 3 fakeram7_256x32 4]

# pdngen takes the halo of an abutting macro out of a macro's grid, so the halos are set aside until the
# grid is built
set halos {}
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} continue
  lappend halos [list $inst [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  $inst setHalo 0 0 0 0 0
}

# a grid per macro, since pdngen counts a macro grid's offset from the macro's edge; -instances takes a
# regular expression. The straps stand wholly over the supply pins, first and last, since pdngen drops the
# M4 vias of a strap that overhangs their ends, and a reserved-track period clear of the macro's sides,
# since it drops a strap close to an abutting macro.
set clearance [expr {round($m7_period * $dbu)}]
set m8_first [expr {[$core yMin] / double($dbu) + $m8_offset}]
set m8_step [expr {$m8_pitch / 2}]
set edge_blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances [list "^[regsub -all {\W} $name {\\&}]\$"]
  add_pdn_connect -grid $name -layers {M4 M5}
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_m5_periods $master]} continue
  set periods [dict get $macro_m5_periods $master]

  set box [$inst getBBox]
  set pins_left [$box xMin]
  set pins_right [$box xMax]
  set ends [list [$box yMin] [$box yMax]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set pins [$iterm getBBox]
    set pins_left [expr {max($pins_left, [$pins xMin])}]
    set pins_right [expr {min($pins_right, [$pins xMax])}]
    lappend ends [$pins yMin] [$pins yMax]
  }
  set left [expr {max($pins_left, [$box xMin] + $clearance) / double($dbu) + $m5_width / 2}]
  set first [expr {$left + [period_offset $left [expr {[$core xMin] / double($dbu) + $m5_offset}] $m7_period]}]
  set pitch [expr {$periods * $m7_period}]
  set spacing [expr {$periods / 2 * $m7_period - $m5_width}]
  set right [expr {min($pins_right, [$box xMax] - $clearance) / double($dbu) - $m5_width / 2}]
  set pairs [expr {int(floor(($right - $first - $spacing - $m5_width) / $pitch)) + 1}]
  add_pdn_stripe -grid $name -layer M5 -width $m5_width -spacing $spacing -pitch $pitch \
    -offset [expr {$first - [$box xMin] / double($dbu)}] -number_of_straps $pairs
  add_pdn_connect -grid $name -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -max_rows 1 -max_columns 1

  # an M8 strap across an end of the macro's straps meets them over part of its width, and pdngen puts the
  # stack in the middle of that part, off track, unless it stretches the straps over the whole M8 strap,
  # which it does only where no core strap stands near. Such a strap takes no stacks over the macro: a V6
  # obstruction keeps them off while the grid is built.
  set crossed {}
  foreach end $ends {
    set centre [expr {$m8_first + $m8_step * round(($end / double($dbu) - $m8_first) / $m8_step)}]
    if {abs($end / double($dbu) - $centre) < $m8_width / 2} { dict set crossed $centre 1 }
  }
  foreach centre [dict keys $crossed] {
    set low [expr {round(($centre - $m8_width / 2) * $dbu)}]
    set high [expr {round(($centre + $m8_width / 2) * $dbu)}]
    lappend edge_blocks [list [$tech findLayer V6] [$box xMin] $low [$box xMax] $high]
  }
}

# pdngen drops every M8 strap that crosses an M7 obstruction, so the reserved-track obstructions are
# set aside while it builds the grid and restored after; the grid is then checked clear of them
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend reserved [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
set blocks {}
foreach entry $edge_blocks { lappend blocks [odb::dbObstruction_create $block {*}$entry] }
pdngen
foreach obstruction $blocks { odb::dbObstruction_destroy $obstruction }
foreach entry $reserved { odb::dbObstruction_create $block {*}$entry }
foreach entry $halos { [lindex $entry 0] setHalo {*}[lrange $entry 1 end] 0 }

# the grid's last VDD M8 strap ends about 9 um below the core's north edge, so the rows above it drew through
# two M5 straps from it, and sign-off read 3.57% of drop at the north-west corner in the fourth pass. One more
# VDD strap goes there, on the same M6 period as the others and at least half a micron inside the core's edge,
# with the via stacks of the strap below repeated at each M5 and M9 strap that it crosses
proc north_vdd_strap {block} {
  set tech [ord::get_db_tech]
  set net [$block findNet VDD]
  set m5 [$tech findLayer M5]
  set m8 [$tech findLayer M8]
  set m6_grid [$block findTrackGrid [$tech findLayer M6]]
  set tracks [$m6_grid getGridY]
  set period [expr {[lindex $tracks 5] - [lindex $tracks 0]}]
  set core_top [[$block getCoreArea] yMax]
  set dbu [$block getDbUnitsPerMicron]
  # the highest VDD M8 strap and the M5 shapes of the net
  set last {}
  set m5_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $m8 && ($last eq "" || [$box yMin] > [[lindex $last 0] yMin])} { set last [list $box] }
      if {[$box getTechLayer] eq $m5} { lappend m5_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  if {$last eq ""} { error "VDD has no M8 strap" }
  set last [lindex $last 0]
  set half [expr {([$last yMax] - [$last yMin]) / 2}]
  set old_centre [expr {([$last yMin] + [$last yMax]) / 2}]
  set limit [expr {$core_top - $dbu / 2 - $half}]
  set steps [expr {int(floor(double($limit - $old_centre) / $period))}]
  set shift [expr {$steps * $period}]
  if {$shift < 2 * $half + 4 * $dbu} { return [list 0 0 0 "none: the last VDD M8 strap is within [expr {($core_top - [$last yMax]) / double($dbu)}] um of the core's edge"] }
  set centre [expr {$old_centre + $shift}]
  foreach other [[$block findNet VSS] getSWires] {
    foreach box [$other getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} continue
      if {[$box yMax] + $dbu > $centre - $half && [$box yMin] - $dbu < $centre + $half} { error "north VDD strap at [expr {$centre / double($dbu)}] um within 1 um of a VSS M8 strap" }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $m8 [$last xMin] [expr {$centre - $half}] [$last xMax] [expr {$centre + $half}] STRIPE
  set stacks 0
  set arrays 0
  foreach old [$net getSWires] {
    if {$old eq $swire} continue
    foreach box [$old getWires] {
      if {![$box isVia]} continue
      lassign [$box getViaXY] x y
      if {$y != $old_centre} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        # an M8 to M9 array, whose M9 strap runs the core's height
        odb::dbSBox_create $swire [$box getBlockVia] $x [expr {$y + $shift}] STRIPE
        incr arrays
        continue
      }
      # a stack from M5, where the M5 strap reaches the new strap with the via's enclosure
      set covered 0
      foreach m5_box $m5_boxes {
        lassign $m5_box x1 y1 x2 y2
        if {$x1 <= $x && $x <= $x2 && $y1 <= $centre - $half && $y2 >= $centre + $half} { set covered 1; break }
      }
      if {!$covered} continue
      odb::dbSBox_create $swire $via $x [expr {$y + $shift}] STRIPE
      if {[$via getName] eq "VIA56"} { incr stacks }
    }
  }
  return [list [expr {$centre / double($dbu)}] $stacks $arrays [format "VDD M8 strap added at y %.3f um, %d stacks to M5, %d arrays to M9" [expr {$centre / double($dbu)}] $stacks $arrays]]
}
lassign [north_vdd_strap $block] strap_centre strap_stacks strap_arrays strap_line
puts "grid: $strap_line"

# grid shapes on M6 and M7 keep the layer's spacing from every reserved track
set reserved_tracks {}
foreach {name step} {M6 5 M7 3} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set period [expr {[lindex $positions $step] - [lindex $positions 0]}]
  dict set reserved_tracks $name [list [$layer getDirection] [expr {[$layer getWidth] / 2}] [lindex $positions 0] $period]
}
proc clear_of_reserved {layer x1 y1 x2 y2} {
  global reserved_tracks
  set name [$layer getName]
  if {![dict exists $reserved_tracks $name]} { return 1 }
  lassign [dict get $reserved_tracks $name] direction half first period
  set reach [expr {$half + [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}]]}]
  if {$direction eq "HORIZONTAL"} { lassign [list $y1 $y2] low high } else { lassign [list $x1 $x2] low high }
  set nearest [expr {$first + $period * int(ceil(double($low - $reach - $first) / $period))}]
  return [expr {$nearest - $reach >= $high}]
}
set via_shapes {}
set intruders 0
set checked 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] ni {M6 M7}} continue
        incr checked
        if {![clear_of_reserved [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr intruders }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {![dict exists $via_shapes [$via getName]]} {
        set shapes {}
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] in {M6 M7}} {
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        dict set via_shapes [$via getName] $shapes
      }
      lassign [$box getViaXY] x y
      foreach shape [dict get $via_shapes [$via getName]] {
        lassign $shape layer x1 y1 x2 y2
        incr checked
        if {![clear_of_reserved $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]} { incr intruders }
      }
    }
  }
}

set grid_report [open $reports/pdn.txt w]
puts $grid_report "north edge: $strap_line"
puts $grid_report "grid shapes on M6 and M7 checked: $checked, within spacing of a reserved track: $intruders"
close $grid_report
if {$intruders} { error "$intruders grid shapes within spacing of a reserved track" }

# every supply pin on a net, every grid net sound
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating} { error "$floating supply pins unconnected" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

stage_done pdn
