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

# the first step's new leaf buffers (flow/eco_route.tcl) hang higher in the tree than the leaves they
# replace, so their registers clock early: the fabric reset synchronizer's 52.6 ps before the clock's mean
# at SS, where sign-off allows 50 ps for a register on a port path. Each takes, of its cell's three Vt
# flavours, the one that puts its registers' mean arrival nearest the clock's mean at every corner.
proc leaf_offsets {pins} {
  set latencies [sink_latencies]
  set offsets {}
  dict for {clock corners} $latencies {
    dict for {corner arrivals} $corners {
      set times {}
      foreach pin $pins { if {[dict exists $arrivals $pin]} { lappend times [dict get $arrivals $pin] } }
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
      dict set offsets $corner [expr {$mean - [mean_clock_arrival $clock $corner]}]
    }
  }
  if {[dict size $offsets] != [llength $::corners]} { error "no arrival at every corner for [lindex $pins 0]" }
  return $offsets
}
set leaf_lines {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_eco_* [$inst getName]]} continue
  set output NULL
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
  if {$output eq "NULL"} { error "new leaf buffer [$inst getName] drives nothing" }
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$output getName]]] {
    if {[get_property $pin direction] eq "input"} { lappend pins [get_full_name $pin] }
  }
  if {![llength $pins]} { error "new leaf buffer [$inst getName] clocks no register" }
  set choices {}
  foreach flavour {SL L R} {
    set master [[ord::get_db] findMaster [footprint [[$inst getMaster] getName]]_ASAP7_75t_$flavour]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    set offsets [leaf_offsets $pins]
    set worst [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
    lappend choices [list $worst $master $flavour [dict get $offsets SS]]
  }
  set choices [lsort -real -index 0 $choices]
  lassign [lindex $choices 0] worst master flavour
  $inst swapMaster $master
  set tried [join [lmap choice $choices {format "%s %.1f ps at SS" [lindex $choice 2] [lindex $choice 3]}] ", "]
  lappend leaf_lines [format "%s: flavour %s, worst offset from the clock's mean %.1f ps (%s)" [$inst getName] $flavour $worst $tried]
}
foreach line $leaf_lines { puts "new leaf: $line" }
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
# register and macro clock pin slew at TT, against sign-off's 60 ps there
set slew_pins [sta::max_slew_violation_count]
set clock_worst 0.0
set clock_worst_pin none
set clock_over 0
foreach pin [clock_sink_pins] {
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
    {*}$leaf_lines \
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
    [format "worst register and macro clock pin slew at TT: %.1f ps at %s; %d pins over 60 ps" $clock_worst $clock_worst_pin $clock_over]] \
  "clock arrival (ps)" [clock_lines]]
