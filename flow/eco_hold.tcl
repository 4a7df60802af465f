source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl

# third ECO step, on the second step's routed and extracted database: the hold misses that the full
# reroute of the first step left, mended one endpoint at a time by a delay cell beside the endpoint's pin,
# with only the touched nets routed again. In the release run (runs/route-7.rst) the reroute left five
# stack-bank write-data pins 0.3 to 3.1 ps short at FF; a stronger hold repair ahead of the reroute (runs/
# route-8.rst) put delay cells that the legalizer moved to the far side of a bank, and setup at SS fell to
# -177.8 ps. Here a cell stands at the pin that it delays, so its wire is a few microns, and every other
# wire stays as routed.
read_db $build/eco.odb
set block [ord::get_db_block]
if {![grt::have_routes]} { error "eco.odb holds no global routes" }
load_corners $corners
set_wire_models
bar_cells
# nets that this step makes or changes are estimated from placement; every other net keeps its extraction
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $build/eco.spef }
read_built_constraints
set routed_timing [timing_lines]
set dbu [$block getDbUnitsPerMicron]

# hold margin at every corner, in ps, for the new short wires and the nets routed again; a cell is kept
# only if the endpoint's setup slack at SS stays above setup_floor_ps
set hold_margin_ps 5.0
set setup_floor_ps 10.0
set max_rounds 4
set max_distance_um 10.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# the endpoint's worst hold and setup slack over the corners, in ps
proc endpoint_slacks {pin} {
  set found {}
  foreach side {min max} {
    set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { error "no $side path to [get_full_name $pin]" }
    lappend found [get_property [lindex $ends 0] slack]
  }
  return $found
}

# the delay cell that drives a load pin, and taking it out again: the load goes back to its net, and the
# cell and its net are deleted (insert_buffer may add a number to the names that it is given)
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  error "no driver on the net of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc undo_cell {iterm net} {
  set inst [driver_of $iterm]
  set new_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $new_net
}

set_route_layers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
set lines {}
set inserted {}
set touched {}
set rejected 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} break
  set pins {}
  foreach path_end $ends { lappend pins [get_property $path_end endpoint] }
  foreach pin $pins {
    set name [get_full_name $pin]
    lassign [endpoint_slacks $pin] hold setup
    if {$hold >= $hold_margin_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "no database pin for $name" }
    set net [$iterm getNet]
    lassign [pin_location $iterm] x y
    # the smallest delay cell that brings the endpoint to the margin, or the largest there is
    foreach cell $delay_cells {
      set index [llength $inserted]
      set buffer eco_hold_$index
      insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name eco_hold_net_$index
      lassign [endpoint_slacks $pin] new_hold new_setup
      if {$new_setup < $setup_floor_ps && $new_setup < $setup} {
        undo_cell $iterm $net
        incr rejected
        lappend lines [format "round %d %s: %s rejected, setup at the endpoint %.1f ps" $round $name $cell $new_setup]
        break
      }
      if {$new_hold >= $hold_margin_ps || $cell eq [lindex $delay_cells end]} {
        set inst [driver_of $iterm]
        lappend inserted [$inst getName]
        lappend touched [$net getName] [[$iterm getNet] getName]
        lappend lines [format "round %d %s: %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" $round $name $cell \
          $hold $new_hold $setup $new_setup]
        puts [lindex $lines end]
        break
      }
      undo_cell $iterm $net
    }
  }
}
set_dont_use [get_lib_cells */HB*]
set repaired_timing [timing_lines]

# only the new cells move while they are legalized, within a few rows of their pins
set locked {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
apply_padding
detailed_placement -max_displacement {200 20}
if {[catch { check_placement -verbose } message]} { error "illegal placement: $message" }
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
set far {}
foreach buffer $inserted {
  set inst [$block findInst $buffer]
  lassign [$inst getLocation] bx by
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      lassign [pin_location $load] lx ly
      set distance [expr {(abs($lx - $bx) + abs($ly - $by)) / double($dbu)}]
      lappend lines [format "%s at (%.2f, %.2f), %.2f um from %s/%s" $buffer [expr {double($bx) / $dbu}] \
        [expr {double($by) / $dbu}] $distance [[$load getInst] getName] [[$load getMTerm] getName]]
      if {$distance > $max_distance_um} { lappend far $buffer }
    }
  }
}
if {[llength $far]} { error "delay cells legalized more than $max_distance_um um from their pins: $far" }
set legal_timing [timing_lines]
global_route -end_incremental -allow_congestion -verbose

# the touched nets lose their wires and are routed again among the others; the clock trunk's wires were
# routed with pin windows in the first step and must not be routed here
lassign [clock_nets $block {clk_core clk_fabric}] trunk leaves
set trunk_touched {}
foreach net $trunk { if {[$net getName] in $touched} { lappend trunk_touched [$net getName] } }
if {[llength $trunk_touched]} { error "the delay cells touch clock trunk nets: $trunk_touched" }
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set route_start [clock seconds]
detailed_route -output_drc $reports/eco_hold_drc.rpt -verbose 1
set route_seconds [expr {[clock seconds] - $route_start}]
set violations [drt::detailed_route_num_drvs]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "nets without wire after the route: [lrange $unrouted 0 9]" }
stage_done eco_hold

lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] trunk_nets leaf_nets trunk_misses
set grid_misses [grid_layer_misses $block wires]
lassign [reserved_track_misses $block] reserved_shapes reserved_misses
set file [open $reports/eco_hold_layers.txt w]
foreach miss [concat $trunk_misses $grid_misses $reserved_misses] { puts $file $miss }
close $file

extract_to $build/eco_hold.spef
read_built_constraints
write_stage_report eco_hold [list \
  "changes (hold margin $hold_margin_ps ps, setup floor $setup_floor_ps ps at the endpoint)" [concat \
    [list "delay cells added: [llength $inserted]" "cells rejected for setup: $rejected"] $lines] \
  "routing" [list \
    "nets whose wires were removed: $destroyed" \
    "router violations: $violations (eco_hold_drc.rpt)" \
    "detailed route time: $route_seconds s" \
    "trunk wires below M5 away from the net's pins: [llength $trunk_misses]" \
    "signal wires on M8 or M9: [llength $grid_misses]" \
    "wire shapes on M6 and M7: $reserved_shapes, on a reserved track: [llength $reserved_misses]"] \
  "timing before, extracted" $routed_timing \
  "timing after the delay cells, new nets estimated" $repaired_timing \
  "timing after legalization" $legal_timing \
  "timing with extracted parasitics of the new routes" [timing_lines] \
  "pins over their slew limit at some corner, extracted" [list [sta::max_slew_violation_count]]]
