source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl

read_db $build/eco_route.odb
set block [ord::get_db_block]
load_corners $corners
set_wire_models
bar_cells
foreach corner $corners { read_spef -corner $corner $build/eco_route.spef }
read_built_constraints
set routed_timing [timing_lines]

# the ECO stage's second step, on the first step's routed and extracted database (flow/eco_route.tcl): the
# setup that its new routes left, by Vt swaps alone. The kit's Vt flavours share every footprint and pin
# shape, so a swap needs neither placement nor routing.
exec openroad -no_splash -threads $::env(FLOW_THREADS) -exit $flow_dir/eco_swaps.tcl >@ stdout 2>@ stderr

# each swap applied by hand keeps its wires; one that also took another drive strength of the same function
# (NAND2x1 to NAND2xp67) keeps its new flavour at its old size, so that every footprint stays
proc footprint {master} { return [regsub {_ASAP7_75t_(L|R|SL)$} $master ""] }
set_route_layers
global_route -start_incremental
set swapped 0
set resized 0
set file [open $build/eco_swaps.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name for a Vt swap" }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $new -> flavour]} { error "$name: $new is not a kit cell" }
  set target [footprint $old]_ASAP7_75t_$flavour
  if {$target ne $new} { incr resized }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} { error "no master $target for $name" }
  $inst swapMaster $master
  incr swapped
}
close $file
global_connect

# the resizer's own swaps took the wires off 1,047 nets in the fourth pass, so the stage checks that every
# net with two or more pins keeps its wire
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unwired [$net getName] }
}
if {[llength $unwired]} { error "[llength $unwired] nets lost their wires: [lrange $unwired 0 4]" }
stage_done eco

lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] trunk_nets leaf_nets trunk_misses
set grid_misses [grid_layer_misses $block wires]
lassign [reserved_track_misses $block] reserved_shapes reserved_misses
set file [open $reports/eco_layers.txt w]
foreach miss [concat $trunk_misses $grid_misses $reserved_misses] { puts $file $miss }
close $file

extract_to $build/eco.spef
read_built_constraints

# the flow's view of two sign-off items: pins over their Liberty slew limit at any corner, and the worst
# register clock pin slew at TT, against sign-off's 60 ps there
set slew_pins [sta::max_slew_violation_count]
set clock_worst 0.0
set clock_worst_pin none
set clock_over 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach transition {rise fall} {
    set text [$vertex slew_scenes_string $transition [list [sta::find_scene TT]] max 0 4]
    if {![string is double -strict $text]} { error "clock slew at [get_full_name $pin] reads '$text'" }
    set slew [expr {max($slew, $text)}]
  }
  if {$slew > $clock_worst} {
    set clock_worst $slew
    set clock_worst_pin [get_full_name $pin]
  }
  if {$slew > 60.0} { incr clock_over }
}
write_stage_report eco [list \
  "changes" [list \
    "cells swapped to another Vt flavour: $swapped, of which $resized were given back their size" \
    "nets without wire: none" \
    [slvt_line $block]] \
  "routing" [list \
    "router violations: none routed again, the first step's wires stand" \
    "trunk wires below M5 away from the net's pins: [llength $trunk_misses]" \
    "signal wires on M8 or M9: [llength $grid_misses]" \
    "wire shapes on a reserved track: [llength $reserved_misses] of $reserved_shapes on M6 and M7"] \
  "timing after the first step, extracted" $routed_timing \
  "timing after the Vt swaps, extracted" [timing_lines] \
  "slew, extracted" [list \
    "pins over their slew limit at some corner: $slew_pins" \
    [format "worst register clock pin slew at TT: %.1f ps at %s; %d pins over 60 ps" $clock_worst $clock_worst_pin $clock_over]] \
  "clock arrival (ps)" [clock_lines]]
