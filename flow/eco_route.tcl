source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl
source $flow_dir/trunk_route.tcl

# First ECO step on the routed database. Its repairs run in a session of their own (flow/eco_repair.tcl), which
# removes every wire but those of the clock trunk nets that the repairs left as they were. The trunk nets that
# the repairs touched are then routed again in groups with their own pin windows, as in the detailed-routing
# stage, and every other net around the trunk in a fresh session. In the fourth pass, an incremental detailed
# route of 113 new and resized cells among the old wires stopped at 70 violations, 36 of them shorts
# (runs/route-4.rst); the router ends clean from guides alone. Last, a trunk net that the project rule check
# still finds off M5 to M7 is ripped up and routed alone with only its own windows open and every other wire in
# place, before the timing steps of the stage (flow/eco.tcl, flow/eco_hold.tcl) see the clock wires.
set repair_start [clock seconds]
if {[catch {exec openroad -no_splash -threads $::env(FLOW_THREADS) -exit $flow_dir/eco_repair.tcl > $build/logs/eco_repair.log 2>@1} message]} {
  error "the ECO repairs failed, log $build/logs/eco_repair.log: $message"
}
set repair_seconds [expr {[clock seconds] - $repair_start}]
source $reports/eco_repair.tcl

set route_guides $build/eco_route_global.odb
set plan_block [[[odb::read_db [odb::dbDatabase_create] $route_guides] getChip] getBlock]
lassign [route_trunk_groups $route_guides $touched_trunk $plan_block eco_route_trunk] trunk_db trunk_lines trunk_violations trunk_seconds
lassign [route_session $trunk_db $build/eco_route_routed.odb {} $reports/eco_route_drc.rpt $build/logs/eco_route_rest.log] \
  word rest_seconds violations
if {$trunk_db ne $route_guides} { file delete $trunk_db $trunk_db.nets }
file delete $build/eco_route_routed.odb.nets
puts "every other net routed in $rest_seconds s, violations $violations"

# the last step for what remains
lassign [clock_layer_offenders $build/eco_route_routed.odb $build/logs/eco_route_routed_rules.log] before_count offenders
set routed_block [[[odb::read_db [odb::dbDatabase_create] $build/eco_route_routed.odb] getChip] getBlock]
lassign [route_trunk_groups $build/eco_route_routed.odb $offenders $routed_block eco_route_mend 1] mended_db mend_lines mend_violations mend_seconds
if {$mended_db ne "$build/eco_route_routed.odb"} {
  file rename -force $mended_db $build/eco_route_routed.odb
  file delete $mended_db.nets
}

read_db $build/eco_route_routed.odb
file delete $build/eco_route_routed.odb $route_guides
set block [ord::get_db_block]
load_corners $corners
set_wire_models
set_route_layers
stage_done eco_route
lassign [clock_layer_offenders $build/eco_route.odb $build/logs/eco_route_rules.log] after_count after_nets

lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] trunk_nets leaf_nets trunk_misses
set grid_misses [grid_layer_misses $block wires]
lassign [reserved_track_misses $block] reserved_shapes reserved_misses
set file [open $reports/eco_route_layers.txt w]
foreach miss [concat $trunk_misses $grid_misses $reserved_misses] { puts $file $miss }
close $file

extract_to $build/eco_route.spef
read_built_constraints
write_stage_report eco_route [concat $repair_sections [list \
  "routing (repairs $repair_seconds s, logs/eco_repair.log)" [concat \
    [list "touched trunk nets, each group in a session of its own ($trunk_seconds s):"] $trunk_lines [list \
    "router violations over the trunk groups: $trunk_violations" \
    "every other net around the trunk: $rest_seconds s, router violations $violations (eco_route_drc.rpt)" \
    "project rule check after the route: $before_count clock shapes off M5 to M7 on [llength $offenders] nets ([join $offenders {, }])" \
    "nets ripped up and routed alone ($mend_seconds s):"] $mend_lines [list \
    "router violations over those sessions: $mend_violations" \
    "project rule check at the end of the step: $after_count clock shapes off M5 to M7 on [llength $after_nets] nets ([join $after_nets {, }])" \
    "trunk wires below M5 away from the net's pins: [llength $trunk_misses]" \
    "signal wires on M8 or M9: [llength $grid_misses]" \
    "wire shapes on M6 and M7: $reserved_shapes, on a reserved track: [llength $reserved_misses]"]] \
  "timing with extracted parasitics of the new routes" [timing_lines] \
  "clock arrival (ps)" [clock_lines]]]
