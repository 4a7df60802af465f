source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl

read_db $build/global_route.odb
set block [ord::get_db_block]
if {![grt::have_routes]} { error "global_route.odb holds no global routes" }
load_corners $corners
set_wire_models

# the router takes its layers from set_routing_layers (its own -top_routing_layer is refused, DRT-0510)
set_route_layers

# a nonzero count of violations does not stop the stage; later checks read it from the report
set route_start [clock seconds]
detailed_route -output_drc $reports/detail_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
set route_seconds [expr {[clock seconds] - $route_start}]
set violations [drt::detailed_route_num_drvs]
stage_done detail_route

lassign [antenna_line detail_route] antenna_nets antenna

lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] trunk_nets leaf_nets trunk_misses
set grid_misses [grid_layer_misses $block wires]
lassign [reserved_track_misses $block] reserved_shapes reserved_misses
set file [open $reports/detail_route_layers.txt w]
foreach miss [concat $trunk_misses $grid_misses $reserved_misses] { puts $file $miss }
close $file

extract_to $build/detail_route.spef
read_built_constraints
write_stage_report detail_route [list \
  "routing" [list \
    "router violations: $violations (detail_route_drc.rpt)" \
    "detailed route time: $route_seconds s" \
    $antenna] \
  "layer rules on the wires (detail_route_layers.txt)" [list \
    "clock trunk nets: $trunk_nets, leaf nets: $leaf_nets" \
    "trunk wires below M5 away from the net's pins: [llength $trunk_misses]" \
    "signal wires on M8 or M9: [llength $grid_misses]" \
    "wire shapes on M6 and M7: $reserved_shapes, on a reserved track: [llength $reserved_misses]"] \
  "timing with extracted parasitics" [timing_lines] \
  "clock arrival (ps)" [clock_lines]]
