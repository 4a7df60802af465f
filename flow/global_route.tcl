source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl

read_db $build/cts.odb
set block [ord::get_db_block]
load_corners $corners
set_wire_models
bar_cells

# the router takes its clock nets from the timing graph, so the constraints come first: without them it found
# no clock net and held no tree trunk to M5-M7
read_built_constraints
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
set routed_timing [timing_lines]
repair_design
global_route -start_incremental
legalize global_route
route_globally -end_incremental

# the margin stands for what extraction still lost against global-route parasitics in the fourth pass
# (13.8 ps at SS), measured before the estimates were set from extraction
estimate_parasitics -global_routing
set setup_iterations 500
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_iterations -verbose
repair_hold $hold_margin
global_route -start_incremental
legalize global_route
set overflow [route_globally -end_incremental]
global_connect

write_guides $build/global_route.guide
stage_done global_route

# the kit has no diode cell, so antennas are checked, not repaired
lassign [antenna_line global_route] antenna_nets antenna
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
    $antenna \
    [slvt_line $block] \
    {*}$resources] \
  "layer rules on the guides" [list \
    "clock trunk nets: $trunk_nets, leaf nets: $leaf_nets" \
    "trunk guides below M5 away from the net's pins: [llength $trunk_misses]" \
    "signal guides on M8 or M9: [llength $grid_misses]"] \
  "timing with global-route parasitics, before repair" $routed_timing \
  "timing after repair (setup margin $setup_margin ps, capped at $setup_iterations iterations, hold margin $hold_margin ps)" [timing_lines] \
  "clock arrival (ps)" [clock_lines]]

# overflow or antenna nets stop the stage; layer misses are listed and left to the rule check on the routed
# database (make check-rules), so that a first pass can go on to detailed routing
if {[llength $misses]} { puts "global_route: [llength $misses] guide shapes against the layer rules (global_route_layers.txt)" }
if {$overflow > 0 || $antenna_nets > 0} {
  file rename -force $build/global_route.odb $build/global_route_failed.odb
  error "global routing left $overflow tracks of overflow and $antenna_nets antenna nets"
}
