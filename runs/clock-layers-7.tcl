# Analysis of the clock-layer record runs/clock-layers.rst (seventh entry), not part of the flow: the conflict
# graph of the trunk nets under the flow's own rule, written as one line a net (the net, then the nets that it
# conflicts with), for runs/clock-layers-7.py to colour and bound.
#   FLOW_BUILD=<folder with global_route.odb> FLOW_THREADS=1 CONFLICTS_OUT=<file> \
#     openroad -no_splash -threads 1 -exit runs/clock-layers-7.tcl
source flow/backend.tcl
source $flow_dir/route_checks.tcl
source $flow_dir/trunk_route.tcl
# trunk_groups' own body up to its colouring, returning the conflicts instead of the groups
set body [info body trunk_groups]
set cut [string first "  set order \[lsort" $body]
if {$cut < 0} { error "trunk_groups has no colouring step where this script expects it" }
proc trunk_conflicts [info args trunk_groups] "[string range $body 0 [expr {$cut - 1}]]\n  return \$conflicts"

set plan_db [odb::read_db [odb::dbDatabase_create] $build/global_route.odb]
set plan_block [[$plan_db getChip] getBlock]
lassign [clock_nets $plan_block {clk_core clk_fabric}] trunk leaves
set dbu [$plan_block getDbUnitsPerMicron]
set conflicts [trunk_conflicts $plan_block $trunk [expr {int($trunk_window_um * $dbu)}]]
set file [open $::env(CONFLICTS_OUT) w]
dict for {name others} $conflicts { puts $file [join [concat [list $name] $others] " "] }
close $file
puts "trunk nets: [dict size $conflicts]"
