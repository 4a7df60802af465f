# Experiment of the clock-layer record runs/clock-layers.rst (third attempt), not part of the flow: the nets
# above the leaf level are routed alone with M2 to M4 obstructed except windows of WINDOW_UM around their pins,
# then the obstructions go, the global routes of every net are read back, and every other net is routed.
#   WINDOW_UM=0.25 CLOCK_ROUTE_GUIDES=<global_route.guide> CLOCK_ROUTE_DB=<global_route.odb> CLOCK_ROUTE_OUT=<folder> \
#     FLOW_THREADS=3 FLOW_BUILD=<build folder of that pass> openroad -no_splash -threads 3 -exit runs/clock-layers-3.tcl
source flow/backend.tcl
source $flow_dir/route_checks.tcl
read_db $::env(CLOCK_ROUTE_DB)
set out $::env(CLOCK_ROUTE_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [clock_nets $block {clk_core clk_fabric}] trunk leaves
set keep {}
foreach n $trunk { dict set keep [$n getName] 1 }
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $keep [$net getName]]} continue
  $net setSpecial
  $net clearGuides
  lappend held $net
}
puts "held [llength $held] nets"
# windows around the trunk nets' pins
set grow [expr {int($::env(WINDOW_UM) * $dbu)}]
set windows {}
foreach net $trunk {
  foreach it [$net getITerms] {
    set b [$it getBBox]
    lappend windows [list [expr {[$b xMin]-$grow}] [expr {[$b yMin]-$grow}] [expr {[$b xMax]+$grow}] [expr {[$b yMax]+$grow}]]
  }
  foreach bt [$net getBTerms] {
    set b [$bt getBBox]
    lappend windows [list [expr {[$b xMin]-$grow}] [expr {[$b yMin]-$grow}] [expr {[$b xMax]+$grow}] [expr {[$b yMax]+$grow}]]
  }
}
puts "windows [llength $windows]"
set die [$block getDieArea]
set ys [list [$die yMin] [$die yMax]]
foreach w $windows { lappend ys [lindex $w 1] [lindex $w 3] }
set ys [lsort -integer -unique $ys]
set rects {}
for {set k 0} {$k < [llength $ys] - 1} {incr k} {
  set y0 [lindex $ys $k]; set y1 [lindex $ys [expr {$k+1}]]
  if {$y0 < [$die yMin] || $y1 > [$die yMax]} continue
  set xs {}
  foreach w $windows { lassign $w a b c d; if {$b < $y1 && $d > $y0} { lappend xs [list $a $c] } }
  set xs [lsort -integer -index 0 $xs]
  set x [$die xMin]
  foreach iv $xs {
    lassign $iv a c
    if {$a > $x} { lappend rects [list $x $y0 $a $y1] }
    if {$c > $x} { set x $c }
  }
  if {$x < [$die xMax]} { lappend rects [list $x $y0 [$die xMax] $y1] }
}
set tech [ord::get_db_tech]
set obstructions {}
foreach layer {M2 M3 M4} {
  set l [$tech findLayer $layer]
  foreach r $rects { lappend obstructions [odb::dbObstruction_create $block $l {*}$r] }
}
puts "obstructions [llength $obstructions]"
set_route_layers
set t [clock seconds]
detailed_route -output_drc $out/drc1.rpt -verbose 1
puts "phase 1 violations [drt::detailed_route_num_drvs]"
puts "route took [expr {[clock seconds]-$t}] s, violations [drt::detailed_route_num_drvs]"
lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] tn ln misses
puts "trunk misses: [llength $misses]"
foreach m [lrange $misses 0 40] { puts $m }
foreach o $obstructions { odb::dbObstruction_destroy $o }
foreach net $held { $net clearSpecial }
write_db $out/phase1.odb
# phase 2: every other net routed with the trunk wires in place
read_guides $::env(CLOCK_ROUTE_GUIDES)
set t [clock seconds]
detailed_route -output_drc $out/drc2.rpt -verbose 1
puts "phase 2 route took [expr {[clock seconds]-$t}] s, violations [drt::detailed_route_num_drvs]"
write_db $out/phase2.odb
lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] tn ln misses
puts "phase 2 trunk misses: [llength $misses]"
foreach m $misses { puts "phase2 $m" }
