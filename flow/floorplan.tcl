source [file join [file dirname [info script]] common.tcl]

read_db $build/scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/floorplan.txt w]

proc um {value} { return [expr {int(round($value * $::dbu))}] }
proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }

# outline, fixed at RTL freeze: the frozen netlist's cells with scan (11,420.8 um2) and the macros (6,775.0 um2)
# at 52% need a core of 35,011.5 um2, which 1.08 um of margin and a 1.6:1 die round to 554 rows. At that
# height 1.6:1 falls on 4,432 sites, 1.3 um2 short of the outline goal, so the die takes one site more
set die_rows 554
set die_sites 4433
set site_width 0.054
set row_height 0.27
set margin 1.08
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set limits [read [open $flow_dir/../signoff/voxelizer.limits.toml]]
if {![regexp {figure\s*=\s*"die_area_um2"\s*\nmin\s*=\s*([\d.]+)\s*\nmax\s*=\s*([\d.]+)} $limits -> area_min area_max]} {
  error "no goal on die_area_um2 in signoff/voxelizer.limits.toml"
}
if {$die_width * $die_height < $area_min || $die_width * $die_height > $area_max} {
  error [format "die %.3f x %.3f um outside the outline goal" $die_width $die_height]
}

# the netlist must still fill the core to 52%
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - 52.0) > 0.5} { error [format "netlist fills %.1f%% of the frozen core" $utilization] }

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
puts $report [format "cells %d, cell area %.1f um2, macro area %.1f um2" $cell_count $cell_area $macro_area]
puts $report [format "die %.3f x %.3f um (%.4f:1, %.1f um2), core %.3f x %.3f um (%.3f:1)" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
  [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] [expr {($core_x2 - $core_x1) / ($core_y2 - $core_y1)}]]
puts $report [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]]

# macros by master and name
proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one $master matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}

proc macro_width {inst} { return [expr {[[$inst getMaster] getWidth] / double($::dbu)}] }
proc macro_height {inst} { return [expr {[[$inst getMaster] getHeight] / double($::dbu)}] }

# place_macro puts the pins on track, which may lift a macro by part of a pitch, so the north row asks one pitch lower
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  puts $::report [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] $orient [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

set descriptor_queue [find_macro fakeram7_64x256 {u_desc_queue\.}]
set job_low [find_macro fakeram7_64x256 {u_job_table\..*lo\.}]
set job_high [find_macro fakeram7_64x256 {u_job_table\..*hi\.}]
set banks {}
foreach index {0 1 2 3 4} { lappend banks [find_macro fakeregfile_128x64 "u_frame_stack\\.g_bank\\\\?\\\[$index\\\\?\\\]\\."] }
set leaf_even [find_macro fakeram7_256x32 {u_leaf_queue\..*even\.}]
set leaf_odd [find_macro fakeram7_256x32 {u_leaf_queue\..*odd\.}]

# north row, west to east: queue, job table across the spine channel, stack pairs; pins face the channels
# the ingress channel holds the ingress registers, the descriptor queue's pins and their hold buffers. At
# 10 um the clock-tree stage's legalization threw the ingress decode 37 um out of it (-271 ps at SS), which
# global-route repair then mends; at 20 um the placement came out 72 ps worse in the traversal unit
# (runs/trial-2f.rst), so the channel stays at 10 um
set job_gap 10.0
# the job-table pins, about a thousand, leave through the spine channel, which 15 um left congested
set spine_channel 24.0
set stack_gap 8.0
set row {}
lappend row $descriptor_queue MY $job_gap $job_low MY $spine_channel $job_high R0 $stack_gap
lappend row [lindex $banks 0] R0 0 [lindex $banks 1] MY $stack_gap [lindex $banks 2] R0 0 [lindex $banks 3] MY $stack_gap [lindex $banks 4] R0
set row_width 0.0
foreach {item orient gap} [concat $row 0] {
  set row_width [expr {$row_width + [macro_width $item] + $gap}]
}
set x [snap [expr {$core_x1 + ($core_x2 - $core_x1 - $row_width) / 2}] $site_width]

# the descriptor queue moves west of its centred place, leaving 9 um for the west pass-through column, and
# the ingress channel takes the rest. At 10 um that channel overflowed 484 tracks after the registered
# write port filled it (runs/route-3.rst); every macro east of it keeps its place, so the traversal does not move.
set pass_strip 9.0
set north_bottom $core_y2
foreach {inst orient gap} $row {
  set y [expr {$core_y2 - [macro_height $inst] - 0.048}]
  if {$inst eq $descriptor_queue} {
    put_macro $inst [snap [expr {$core_x1 + $pass_strip}] $site_width] $y $orient
    set x [expr {$x + [macro_width $inst] + $gap}]
  } else {
    put_macro $inst $x $y $orient
    set x [expr {[[$inst getBBox] xMax] / double($dbu) + ($gap eq "" ? 0 : $gap)}]
  }
  if {[[$inst getBBox] yMax] > [$core yMax]} { error "[$inst getName] stands above the core" }
  set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  if {$inst eq $job_low} { set spine_x [expr {([[$inst getBBox] xMax] / double($dbu)) + $spine_channel / 2}] }
}
set ingress_channel [expr {([[$job_low getBBox] xMin] - [[$descriptor_queue getBBox] xMax]) / double($dbu)}]
puts $report [format "north row %.2f um wide with channels, ingress channel %.2f um, spine at x %.2f" \
  [expr {$row_width + $ingress_channel - $job_gap}] $ingress_channel $spine_x]

# leaf queue on the south edge under the spine, pins facing a channel
set leaf_gap 10.0
put_macro $leaf_even [expr {$spine_x - $leaf_gap / 2 - [macro_width $leaf_even]}] $core_y1 MY
put_macro $leaf_odd [expr {$spine_x + $leaf_gap / 2}] $core_y1 R0

# halos, rows cut around them, taps
set halo 2.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setHalo [um $halo] [um $halo] [um $halo] [um $halo] 0 }
}
# soft blockages beside the pin edges of the 64x256 RAMs keep global placement out and leave the legalizer
# room there: their inputs need 50 ps of hold at every corner, and the hold buffers of the third pass
# were thrown up to 44 um from these pins (runs/route-3.rst)
set pin_strip 2.16
foreach inst [list $descriptor_queue $job_low $job_high] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + [um $halo]}]
  } else {
    set x1 [expr {[$box xMin] - [um $halo] - [um $pin_strip]}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [expr {[$box yMin] - [um $halo]}] [expr {$x1 + [um $pin_strip]}] [$box yMax]]
  $blockage setSoft
  puts $report [format "soft blockage at the pins of %s: %.2f um wide, %.2f um high" [$inst getName] $pin_strip \
    [expr {([$box yMax] - [$box yMin]) / double($dbu) + $halo}]]
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# reserved tracks: every fifth M6 and every third M7 track from the die's lower-left, blocked across the die
set die [$block getDieArea]
set reserved {M6 5 M7 3}
foreach {name step} $reserved {
  set layer [$tech findLayer $name]
  set half [expr {[$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set count 0
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  foreach position $tracks {
    if {$count % $step == 0} {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
      }
    }
    incr count
  }
  puts $report "reserved $name tracks: [expr {($count + $step - 1) / $step}] of $count"
}

# pins
proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {![llength $names]} { error "no port matches $pattern" }
  return $names
}

# map_in and map_out bit for bit on the same free M6 track, inside the north row's height
set m6 [$tech findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set free {}
set index 0
foreach position $m6_tracks {
  set y [expr {$position / double($dbu)}]
  if {$index % 5 in {1 3} && $y > $north_bottom && $y < $core_y2} { lappend free $y }
  incr index
}
set width [llength [ports map_in*]]
if {[llength $free] < $width} { error "only [llength $free] free M6 tracks beside the north row for $width map bits" }
set first [expr {([llength $free] - $width) / 2}]
set pin_length 0.2
set pin_width [expr {[$m6 getWidth] / double($dbu)}]
for {set bit 0} {$bit < $width} {incr bit} {
  set y [lindex $free [expr {$first + $bit}]]
  place_pin -pin_name "map_in\[$bit\]" -layer M6 -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length $pin_width]
  place_pin -pin_name "map_out\[$bit\]" -layer M6 -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size [list $pin_length $pin_width]
}

set queue_box [$descriptor_queue getBBox]
set job_high_box [$job_high getBBox]
set leaf_box [$leaf_even getBBox]
set leaf_odd_box [$leaf_odd getBBox]
proc microns {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
set_io_pin_constraint -pin_names [concat [ports in_*]] -region "top:[microns [$die xMin]]-[microns [[$job_low getBBox] xMin]]"
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region "top:[expr {$spine_x - 5}]-[expr {$spine_x + 5}]"
set_io_pin_constraint -pin_names [concat [ports scan_*]] -region "top:[microns [$job_high_box xMin]]-[microns [$die xMax]]"
set_io_pin_constraint -pin_names [concat [ports out_*]] -region "bottom:[expr {[microns [$leaf_box xMin]] - 20}]-[expr {[microns [$leaf_odd_box xMax]] + 20}]"
set_io_pin_constraint -pin_names {clk_fabric rst_fabric_n} -region "left:[expr {$north_bottom - 10}]-[expr {$north_bottom - 2}]"
place_pins -hor_layers M4 -ver_layers M5

# lane stripes: four west and four east of the spine, each sized from its lane's padded cells
set padded [padded_masters]
set site_um [expr {$site_width * $dbu}]
proc padded_area {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[$master getName] in $::padded} { set width [expr {$width + 2 * $::site_um}] }
  return [expr {$width * [$master getHeight] / double($::dbu * $::dbu)}]
}
set lane_pattern {u_lanes\.g_lane\\?\[(\d+)\\?\]\.}
set lane_cells {}
set all_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set all_area [expr {$all_area + [padded_area $inst]}]
  if {[regexp $lane_pattern [$inst getName] -> lane]} { dict lappend lane_cells $lane $inst }
}
set lane_named 0
dict for {lane insts} $lane_cells { incr lane_named [llength $insts] }

# flat synthesis keeps a lane's name on few of its cells, and a fence round those alone would only split them off
if {[dict size $lane_cells] != 8 || $lane_named < 8000} {
  puts $report "lane stripes not fenced: $lane_named cells in [dict size $lane_cells] lanes keep a lane name"
  set lane_cells {}
}
set free_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set free_area [expr {$free_area - ([$box getDX] / double($dbu) + 2 * $halo) * ([$box getDY] / double($dbu) + 2 * $halo)}]
}
set average [expr {$all_area / $free_area}]
set lane_density [expr {$lane_share * $average}]
puts $report [format "padded cell density %.1f%% of the free core, lane stripes planned at %.1f%%" [expr {100 * $average}] [expr {100 * $lane_density}]]

set spine_width [expr {max(30.0, 0.18 * ($core_x2 - $core_x1))}]
set band_bottom [expr {$core_y1 + $halo}]
set band_top [expr {$north_bottom - 2 * $halo}]
set stripe_height [expr {($band_top - $band_bottom) / 4}]
set lane_area 0.0
set stripe_area 0.0
dict for {lane insts} $lane_cells {
  set area 0.0
  foreach inst $insts { set area [expr {$area + [padded_area $inst]}] }
  set width [expr {$area / ($lane_density * $stripe_height)}]
  set y2 [expr {$band_top - ($lane % 4) * $stripe_height}]
  set y1 [expr {$y2 - $stripe_height}]
  if {$lane < 4} {
    set x2 [expr {$spine_x - $spine_width / 2}]
    set x1 [expr {max($core_x1 + $halo, $x2 - $width)}]
  } else {
    set x1 [expr {$spine_x + $spine_width / 2}]
    set x2 [expr {min($core_x2 - $halo, $x1 + $width)}]
  }
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $insts { $group addInst $inst }
  set lane_area [expr {$lane_area + $area}]
  set stripe_area [expr {$stripe_area + ($x2 - $x1) * ($y2 - $y1)}]
  puts $report [format "lane %d: %d cells, %.1f um2 padded in %.2f x %.2f um at (%.2f, %.2f), %.0f%%" $lane [llength $insts] $area \
    [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1 [expr {100 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}
if {$stripe_area > 0} {
  puts $report [format "outside the stripes: %.1f%% padded density" [expr {100 * ($all_area - $lane_area) / ($free_area - $stripe_area)}]]
}

close $report
stage_done floorplan
