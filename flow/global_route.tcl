source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl

read_db $build/cts.odb
set block [ord::get_db_block]
load_corners $corners
set_wire_models
bar_cells

set_route_layers
set congestion $reports/global_route_congestion.rpt
proc route_globally {args} {
  tee -variable ::route_log [concat global_route $args -verbose -congestion_report_file $::congestion -allow_congestion]
  return [route_overflow $::route_log]
}
set first_overflow [route_globally -congestion_iterations 30]
set resources {}
foreach line [split $route_log \n] {
  if {[regexp {^(M6|M7)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+%)} $line -> layer direction original derated reduction]} {
    lappend resources "$layer $direction: $derated of $original tracks after derating and obstructions ($reduction less)"
  }
}

# electrical and timing repair with global-route parasitics, each followed by legalization and an incremental route
estimate_parasitics -global_routing
read_built_constraints
set routed_timing [timing_lines]
repair_design
global_route -start_incremental
apply_padding
detailed_placement
route_globally -end_incremental

estimate_parasitics -global_routing
set setup_iterations 500
set hold_margin 10
repair_timing -setup -max_iterations $setup_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
apply_padding
detailed_placement
set overflow [route_globally -end_incremental]
if {[catch { check_placement -verbose } message]} { error "illegal placement: $message" }
global_connect

# the kit's LEFs carry no antenna rules and no diode cell, so check_antennas must find nothing and there is nothing to repair
set antenna_nets [check_antennas -report_file $reports/global_route_antennas.txt]

estimate_parasitics -global_routing
lassign [trunk_layer_misses $block guides {clk_core clk_fabric}] trunk_nets leaf_nets trunk_misses
set grid_misses [grid_layer_misses $block guides]
set misses [concat $trunk_misses $grid_misses]
set file [open $reports/global_route_layers.txt w]
foreach miss $misses { puts $file $miss }
close $file

write_stage_report global_route [list \
  "routing" [list \
    "overflow after the first route: $first_overflow tracks" \
    "overflow after repair: $overflow tracks (congestion report in global_route_congestion.rpt)" \
    "nets with antenna violations: $antenna_nets" \
    [slvt_line $block] \
    {*}$resources] \
  "layer rules on the guides" [list \
    "clock trunk nets: $trunk_nets, leaf nets: $leaf_nets" \
    "trunk guides below M5 away from the net's pins: [llength $trunk_misses]" \
    "signal guides on M8 or M9: [llength $grid_misses]"] \
  "timing with global-route parasitics, before repair" $routed_timing \
  "timing after repair (setup capped at $setup_iterations iterations, hold margin $hold_margin ps)" [timing_lines] \
  "clock arrival (ps)" [clock_lines]]

write_guides $build/global_route.guide
if {$overflow > 0 || [llength $misses] || $antenna_nets > 0} {
  write_db $build/global_route_failed.odb
  error "global routing left $overflow tracks of overflow, [llength $misses] layer misses and $antenna_nets antenna nets"
}
stage_done global_route
