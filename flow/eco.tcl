source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl

read_db $build/detail_route.odb
set block [ord::get_db_block]
load_corners $corners
set_wire_models
bar_cells
foreach corner $corners { read_spef -corner $corner $build/detail_route.spef }
read_built_constraints
set routed_timing [timing_lines]

# what each cell was before the fixes
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# last fixes on the extracted database, by Vt swaps alone. The kit's Vt flavours share every footprint and
# pin shape, so a swap needs neither placement nor routing. In the fourth pass a full repair (113 new cells,
# legalized up to 26.8 um among locked neighbours) left the incremental route at 70 violations, 36 of them
# shorts, through 64 iterations (runs/route-4.rst).
# the global router must be open while cells change, or its database callback crashes on the first swap; it is
# never closed, since closing it took the wires off every net that a swap had touched
set setup_iterations 300
set_route_layers
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -max_iterations $setup_iterations -verbose

# cells whose master changed in more than its Vt flavour
proc footprint {master} { return [regsub {_ASAP7_75t_(L|R|SL)$} $master ""] }
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    if {[footprint [lindex [dict get $cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
      incr swapped
    } else {
      lappend changed $inst
    }
  }
}
# the swap may also take another drive strength of the same function (NAND2x1 to NAND2xp67); such a cell
# keeps its new flavour at its old size, so that every footprint stays
set resized 0
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $cells $name]} { error "Vt swaps added cell $name" }
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
  set target [footprint [lindex [dict get $cells $name] 0]]_ASAP7_75t_$flavour
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} { error "no master $target for $name" }
  $inst swapMaster $master
  incr resized
  incr swapped
}
global_connect

# in the fourth pass the end of the incremental route took the wires off 1,047 nets of the swapped cells,
# so the stage checks that every net with two or more pins keeps its wire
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
write_stage_report eco [list \
  "changes" [list \
    "cells swapped to another Vt flavour: $swapped, of which $resized were given back their size" \
    "nets without wire: none" \
    [slvt_line $block]] \
  "routing" [list \
    "router violations: none routed again, detailed routing's wires stand" \
    "trunk wires below M5 away from the net's pins: [llength $trunk_misses]" \
    "signal wires on M8 or M9: [llength $grid_misses]" \
    "wire shapes on a reserved track: [llength $reserved_misses] of $reserved_shapes on M6 and M7"] \
  "timing before the fixes, extracted" $routed_timing \
  "timing after the Vt swaps (setup capped at $setup_iterations iterations), extracted" [timing_lines] \
  "clock arrival (ps)" [clock_lines]]
