# Experiment of the clock-layer record runs/clock-layers.rst, not part of the flow: the clock nets of a
# globally routed database are routed alone, every other net held back as special with its guides
# cleared, to see whether the tree's shapes below M5 come from competition with signal wires.
#   CLOCK_ROUTE_DB=<global_route.odb> CLOCK_ROUTE_OUT=<folder> FLOW_THREADS=3 FLOW_BUILD=<build folder of that pass> \
#     openroad -no_splash -threads 3 -exit runs/clock-layers-2.tcl
source flow/backend.tcl
source $flow_dir/route_checks.tcl
read_db $::env(CLOCK_ROUTE_DB)
set out $::env(CLOCK_ROUTE_OUT)
set block [ord::get_db_block]
lassign [clock_nets $block {clk_core clk_fabric}] trunk leaves
puts "trunk [llength $trunk] leaves [llength $leaves]"
set keep {}
foreach n [concat $trunk $leaves] { dict set keep [$n getName] 1 }
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $keep [$net getName]]} continue
  $net setSpecial
  $net clearGuides
  incr held
}
puts "held $held nets as special"
set_route_layers
set t [clock seconds]
detailed_route -output_drc $out/drc.rpt -verbose 1
puts "route took [expr {[clock seconds]-$t}] s, violations [drt::detailed_route_num_drvs]"
lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] tn ln misses
puts "trunk misses: [llength $misses]"
foreach m $misses { puts $m }
write_db $out/clock_routed.odb
