# Experiment of the clock-layer record runs/clock-layers.rst (fourth attempt), not part of the flow: the third
# attempt's first phase (trunk routed alone, M2 to M4 obstructed except 0.25 um windows at its pins) is taken as
# it stands, every other net gets back its global routes from the database that the first phase started from,
# copied guide by guide in the database rather than read from a file, and is routed around the trunk's wires.
#   CLOCK_ROUTE_PHASE1=<phase1.odb> CLOCK_ROUTE_DB=<global_route.odb> CLOCK_ROUTE_OUT=<folder> FLOW_BUILD=<folder> \
#     FLOW_THREADS=3 openroad -no_splash -threads 3 -exit runs/clock-layers-4.tcl
source flow/backend.tcl
source $flow_dir/route_checks.tcl
read_db $::env(CLOCK_ROUTE_PHASE1)
set out $::env(CLOCK_ROUTE_OUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [clock_nets $block {clk_core clk_fabric}] trunk leaves
set keep {}
foreach n $trunk { dict set keep [$n getName] 1 }

lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] tn ln misses
puts "phase 1 trunk misses: [llength $misses]"

# guides of the other nets
set source_db [odb::read_db [odb::dbDatabase_create] $::env(CLOCK_ROUTE_DB)]
set source_block [[$source_db getChip] getBlock]
set copied 0
set nets 0
foreach source_net [$source_block getNets] {
  set name [$source_net getName]
  if {[dict exists $keep $name]} continue
  set guides [$source_net getGuides]
  if {![llength $guides]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name missing from the first phase's database" }
  if {[$net getWire] ne "NULL"} { error "net $name already has a wire" }
  foreach guide $guides {
    set layer [$tech findLayer [[$guide getLayer] getName]]
    set via_layer [$tech findLayer [[$guide getViaLayer] getName]]
    set copy [odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    incr copied
  }
  incr nets
}
puts "copied $copied guides of $nets nets"

set_route_layers
set t [clock seconds]
detailed_route -output_drc $out/drc2.rpt -verbose 1
puts "phase 2 route took [expr {[clock seconds]-$t}] s, violations [drt::detailed_route_num_drvs]"
write_db $out/phase2.odb
lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] tn ln misses
puts "phase 2 trunk misses: [llength $misses]"
foreach m $misses { puts "phase2 $m" }
