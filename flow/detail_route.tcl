source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl
source $flow_dir/trunk_route.tcl

# The clock trunk is routed first, group by group, each group alone in a session of its own with M2 to M4
# obstructed except its own pin windows; every other net is then routed around the trunk's wires in a fresh
# session (flow/trunk_route.tcl, flow/route_session.tcl). This session only plans the calls, then reads the
# routed database for the stage's checks and timing.
set route_guides $build/global_route.odb
set plan_db [odb::read_db [odb::dbDatabase_create] $route_guides]
set plan_block [[$plan_db getChip] getBlock]
lassign [clock_nets $plan_block {clk_core clk_fabric}] trunk leaves
set dbu [$plan_block getDbUnitsPerMicron]
lassign [trunk_groups $plan_block $trunk [expr {int($trunk_window_um * $dbu)}]] groups pairs
set group_lines [list "trunk nets: [llength $trunk], pairs whose windows or global routes meet: $pairs, groups: [llength $groups]"]

set route_start [clock seconds]
set in $route_guides
set trunk_violations 0
set index 0
foreach group $groups {
  set out $build/detail_route_trunk$index.odb
  lassign [route_session $in $out $group $reports/detail_route_trunk${index}_drc.rpt $build/logs/detail_route_trunk$index.log] \
    word seconds violations
  lappend group_lines "group $index: [llength $group] nets, $seconds s, router violations $violations"
  puts "trunk group $index: [llength $group] nets routed in $seconds s, violations $violations"
  incr trunk_violations $violations
  if {$in ne $route_guides} { file delete $in $in.nets }
  set in $out
  incr index
}
set trunk_seconds [expr {[clock seconds] - $route_start}]
set trunk_db $in
lassign [clock_layer_offenders $trunk_db $build/logs/detail_route_trunk_rules.log] trunk_offenders trunk_offender_nets
lassign [route_session $trunk_db $build/detail_route_routed.odb {} $reports/detail_route_drc.rpt $build/logs/detail_route_rest.log] \
  word rest_seconds violations
file delete $trunk_db $trunk_db.nets $build/detail_route_routed.odb.nets
set route_seconds [expr {[clock seconds] - $route_start}]
puts "every other net routed in $rest_seconds s, violations $violations"

read_db $build/detail_route_routed.odb
file delete $build/detail_route_routed.odb
set block [ord::get_db_block]
load_corners $corners
set_wire_models
set_route_layers
stage_done detail_route
lassign [clock_layer_offenders $build/detail_route.odb $build/logs/detail_route_rules.log] offenders offender_nets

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
  "trunk routing, each group in a session of its own ($trunk_window_um um pin windows, logs/detail_route_trunk*.log)" \
    [concat $group_lines [list \
      "trunk time: $trunk_seconds s, router violations over the groups: $trunk_violations" \
      "project rule check on the trunk alone: $trunk_offenders clock shapes off M5 to M7 on [llength $trunk_offender_nets] nets"]] \
  "routing of every other net around the trunk (logs/detail_route_rest.log)" [list \
    "router violations: $violations (detail_route_drc.rpt)" \
    "detailed route time: $route_seconds s, of which $rest_seconds s for the other nets" \
    $antenna] \
  "layer rules on the wires (detail_route_layers.txt)" [list \
    "clock trunk nets: $trunk_nets, leaf nets: $leaf_nets" \
    "trunk wires below M5 away from the net's pins: [llength $trunk_misses]" \
    "project rule check: $offenders clock shapes off M5 to M7 on [llength $offender_nets] nets ([join $offender_nets {, }])" \
    "signal wires on M8 or M9: [llength $grid_misses]" \
    "wire shapes on M6 and M7: $reserved_shapes, on a reserved track: [llength $reserved_misses]"] \
  "timing with extracted parasitics" [timing_lines] \
  "clock arrival (ps)" [clock_lines]]
