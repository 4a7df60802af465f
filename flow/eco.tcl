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

# what each cell and net was before the fixes
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc pins_of {net} {
  set names {}
  foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
  return [lsort $names]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [pins_of $net]
}

# last fixes on the extracted database, by Vt swaps alone. The kit's Vt flavours share every footprint and
# pin shape, so a swap needs neither placement nor routing. In the fourth pass a full repair (113 new cells,
# legalized up to 26.8 um among locked neighbours) left the incremental route at 70 violations, 36 of them
# shorts, through 64 iterations (runs/route-4.rst).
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

# nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [pins_of $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [expr {[dict exists $cells [$inst getName]] ? [dict get $cells [$inst getName]] : {}}]
      if {[lindex $before 1] ne [$inst getLocation] || [footprint [lindex $before 0]] ne [footprint [[$inst getMaster] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$touched} { incr rerouted }
}
global_route -end_incremental -allow_congestion -verbose

# the router can find no access point on an untouched pin beside a new cell (DRT-1231, on an SI pin in this
# pass): that cell's nets lose their wires too, and the route runs again
set refused {}
set violations "none routed again, detailed routing's wires stand"
while {$rerouted && [catch { tee -variable route_log [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1] } message]} {
  if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> name pin] || [llength $refused] >= 10} {
    error $message
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "DRT-1231 names $name, which is not in the database" }
  lappend refused $name/$pin
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
if {$rerouted} { set violations "[drt::detailed_route_num_drvs] (eco_drc.rpt)" }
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
    "nets routed again: $rerouted" \
    "pins without access point, their cells' nets routed again: [expr {[llength $refused] ? [join $refused {, }] : {none}}]" \
    [slvt_line $block]] \
  "routing" [list \
    "router violations: $violations" \
    "trunk wires below M5 away from the net's pins: [llength $trunk_misses]" \
    "signal wires on M8 or M9: [llength $grid_misses]" \
    "wire shapes on a reserved track: [llength $reserved_misses] of $reserved_shapes on M6 and M7"] \
  "timing before the fixes, extracted" $routed_timing \
  "timing after the Vt swaps (setup capped at $setup_iterations iterations), extracted" [timing_lines] \
  "clock arrival (ps)" [clock_lines]]
