source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl

# third ECO step, on the second step's routed and extracted database: the hold misses that the full
# reroute of the first step left, mended one endpoint at a time by a delay cell beside the endpoint's pin,
# with only the touched nets routed again. In the release run (runs/route-7.rst) the reroute left five
# stack-bank write-data pins 0.3 to 3.1 ps short at FF; a stronger hold repair ahead of the reroute (runs/
# route-8.rst) put delay cells that the legalizer moved to the far side of a bank, and setup at SS fell to
# -177.8 ps. Here a cell stands at the pin that it delays, so its wire is a few microns, and every other
# wire stays as routed. Ahead of the delay cells, a buffer at the driver of each net with a pin near its
# slew limit takes the net's far loads (below), and those nets are routed again with the others.
read_db $build/eco.odb
set block [ord::get_db_block]
if {![grt::have_routes]} { error "eco.odb holds no global routes" }
load_corners $corners
set_wire_models
bar_cells
# nets that this step makes or changes are estimated from placement; every other net keeps its extraction
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $build/eco.spef }
read_built_constraints
set routed_timing [timing_lines]
set dbu [$block getDbUnitsPerMicron]

# hold margin at every corner, in ps, for the new short wires and the nets routed again; a cell is kept
# only if the endpoint's setup slack at SS stays above setup_floor_ps
set hold_margin_ps 5.0
set setup_floor_ps 10.0
set max_rounds 4
set max_distance_um 10.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# the worst setup and hold slack over the corners of the paths to a pin (-to) or through it (-through), in ps
proc worst_slacks {how pin} {
  set found {}
  foreach side {max min} {
    set ends [find_timing_paths $how $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { error "no $side path $how [get_full_name $pin]" }
    lappend found [get_property [lindex $ends 0] slack]
  }
  return $found
}

# the delay cell that drives a load pin, and taking it out again: the load goes back to its net, and the
# cell and its net are deleted (insert_buffer may add a number to the names that it is given)
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  error "no driver on the net of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc undo_cell {iterm net} {
  set inst [driver_of $iterm]
  set new_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $new_net
}

# pins within slew_margin of their Liberty slew limit at some corner, on the extraction: the first step's
# reroute moved one scan flop's output, which drives an inverter 101 um away, from under the limit to 324 ps
# against 320 at SS (trial 10, runs/trial-10-trunk.rst), and the pins next to it on the list stood at 307 to
# 314 ps. The touched nets are routed again here, which moves their neighbours' coupling a little, so pins
# within the margin are mended too.
set slew_margin 0.05
set slew_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set near_load_um 15.0

# every pin whose slew at its worst corner is at least the given share of its limit, as {pin slew limit} in
# ps; the lines of the tool's report are read strictly, and the list must end below the share
proc slew_pins {share} {
  global reports
  set count 50
  while 1 {
    set path $reports/eco_hold_slew_scan.txt
    report_check_types -max_slew -max_count $count > $path
    set file [open $path]
    set text [read $file]
    close $file
    set found {}
    set rows 0
    set below 0
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line] || [regexp {^-+$} $line]} continue
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
        error "unread line in the slew report: $line"
      }
      incr rows
      if {$slew >= $share * $limit} {
        lappend found [list $pin $slew $limit]
      } else {
        set below 1
      }
    }
    if {$below || $rows < $count} { return $found }
    if {$count >= 5000} { error "more than $count pins within the slew margin" }
    set count [expr {$count * 4}]
  }
}

proc one_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} { error "slew report pin $name matches [llength $pins] pins" }
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  if {$iterm eq "NULL" || $iterm eq ""} { error "no database pin for $name" }
  return $iterm
}

proc distance_um {a b} {
  global dbu
  lassign [pin_location $a] ax ay
  lassign [pin_location $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

set_route_layers
global_route -start_incremental
set lines {}
set slew_lines {}
set slew_inserted {}
set touched {}
set slew_before [slew_pins [expr {1.0 - $slew_margin}]]
foreach entry $slew_before {
  lassign $entry name slew limit
  lappend slew_lines [format "%s: %.1f ps against %.1f" $name $slew $limit]
}
# one buffer a net: it stands at the driver and takes the loads farther than near_load_um from it, so that
# the driver sees a short wire and the buffer drives the long one
set clock_names {}
foreach group [clock_nets $block {clk_core clk_fabric}] {
  foreach clock_net $group { lappend clock_names [$clock_net getName] }
}
set slew_nets {}
set slew_net_pins {}
foreach entry $slew_before {
  set iterm [one_pin [lindex $entry 0]]
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" || [$net getName] in $clock_names} {
    error "a clock net is within the slew margin: [$net getName]"
  }
  if {$net ni $slew_nets} {
    lappend slew_nets $net
    lappend slew_net_pins [get_pins [lindex $entry 0]]
  }
}
foreach net $slew_nets sta_pin $slew_net_pins {
  # the net's pins as the timer names them, with their database pins
  set driver_pin {}
  set far_pins {}
  set far {}
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $sta_pin]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} { lappend driver_pin $pin } else { lappend loads $iterm $pin }
  }
  if {[llength $driver_pin] != 1 || [llength [$net getBTerms]]} { error "net [$net getName] has no single cell driver" }
  set driver [sta::sta_to_db_pin $driver_pin]
  foreach {load pin} $loads {
    if {[distance_um $driver $load] > $near_load_um} {
      lappend far $load
      lappend far_pins $pin
    }
  }
  if {![llength $far]} { error "net [$net getName] has no load farther than $near_load_um um from its driver" }
  lassign [worst_slacks -through $driver_pin] setup hold
  lassign [pin_location $driver] x y
  set index [llength $slew_inserted]
  foreach cell $slew_buffers {
    insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -load_pins $far_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    set inst [driver_of [lindex $far 0]]
    set new_net [[lindex $far 0] getNet]
    set over {}
    foreach entry [slew_pins [expr {1.0 - $slew_margin}]] {
      set pin [one_pin [lindex $entry 0]]
      if {[$pin getNet] eq $net || [$pin getNet] eq $new_net} { lappend over [lindex $entry 0] }
    }
    lassign [worst_slacks -through $driver_pin] new_setup new_hold
    set fits [expr {![llength $over] && ($new_setup >= $setup_floor_ps || $new_setup >= $setup) && \
      ($new_hold >= $hold_margin_ps || $new_hold >= $hold)}]
    if {$fits || $cell eq [lindex $slew_buffers end]} {
      if {!$fits} { error "no buffer mends the slew of [$net getName]: still within the margin at $over" }
      lappend slew_inserted [$inst getName]
      lappend touched [$net getName] [$new_net getName]
      lappend slew_lines [format "%s: %s for %d loads, setup %.1f to %.1f ps, hold %.1f to %.1f ps" [$net getName] \
        $cell [llength $far] $setup $new_setup $hold $new_hold]
      puts [lindex $slew_lines end]
      break
    }
    # take the buffer out again: the far loads go back to the net
    foreach load $far {
      $load disconnect
      $load connect $net
    }
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $new_net
  }
}

unset_dont_use [get_lib_cells */HB*]
set inserted {}
set rejected 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} break
  set pins {}
  foreach path_end $ends { lappend pins [get_property $path_end endpoint] }
  foreach pin $pins {
    set name [get_full_name $pin]
    lassign [worst_slacks -to $pin] setup hold
    if {$hold >= $hold_margin_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "no database pin for $name" }
    set net [$iterm getNet]
    lassign [pin_location $iterm] x y
    # the smallest delay cell that brings the endpoint to the margin, or the largest there is
    foreach cell $delay_cells {
      set index [llength $inserted]
      set buffer eco_hold_$index
      insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name eco_hold_net_$index
      lassign [worst_slacks -to $pin] new_setup new_hold
      if {$new_setup < $setup_floor_ps && $new_setup < $setup} {
        undo_cell $iterm $net
        incr rejected
        lappend lines [format "round %d %s: %s rejected, setup at the endpoint %.1f ps" $round $name $cell $new_setup]
        break
      }
      if {$new_hold >= $hold_margin_ps || $cell eq [lindex $delay_cells end]} {
        set inst [driver_of $iterm]
        lappend inserted [$inst getName]
        lappend touched [$net getName] [[$iterm getNet] getName]
        lappend lines [format "round %d %s: %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" $round $name $cell \
          $hold $new_hold $setup $new_setup]
        puts [lindex $lines end]
        break
      }
      undo_cell $iterm $net
    }
  }
}

# Shift mode times scan_en on both clocks from each clock's mean register arrival (constraints/shift.sdc), and
# clk_fabric's registers are clocked earlier than clk_core's late ones, so that scan_en, which this session's
# functional constraints hold at 0, missed hold in shift mode at clk_core's scan flops and at the stack banks'
# write enables: -48.7 ps at SS and -40.7 ps at FF on the flow's clock-tree database (runs/route-11.rst). A chain
# of delay cells at the port delays it to every load at once, with some 4 ns of setup to spare in shift mode;
# four HB4xp67 gave 146 ps at FF on that database, and three leave about 60 ps of hold after the misses. The
# check of shift mode (make check-scan-enable) and sign-off judge the result.
set scan_enable_delays 3
set scan_enable_cell HB4xp67_ASAP7_75t_L
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} { error "no scan_en port net" }
set port_box [[lindex [$scan_enable_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
lappend touched [[$scan_enable_port getNet] getName]
for {set k 0} {$k < $scan_enable_delays} {incr k} {
  insert_buffer -buffer_cell [lindex [get_lib_cells $scan_enable_cell] 0] -net [[$scan_enable_port getNet] getName] \
    -location [list $port_x $port_y] -buffer_name scan_enable_delay_$k -net_name scan_enable_delay_net_$k
}
# the chain from the port: its cells, and every net along it for the route
set scan_enable_cells {}
set net [$scan_enable_port getNet]
for {set k 0} {$k < $scan_enable_delays} {incr k} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $scan_enable_cell} {
    error "the scan_en chain's net [$net getName] does not feed one $scan_enable_cell"
  }
  set inst [[lindex $loads 0] getInst]
  lappend scan_enable_cells [$inst getName]
  set net [[$inst findITerm Y] getNet]
  lappend touched [[$scan_enable_port getNet] getName] [$net getName]
}
set scan_enable_lines [list [format "%d %s cells between the scan_en port at (%.2f, %.2f) and its %d loads" \
  $scan_enable_delays $scan_enable_cell $port_x $port_y [llength [$net getITerms]]]]
set_dont_use [get_lib_cells */HB*]
set repaired_timing [timing_lines]

# only the new cells move while they are legalized, within a few rows of their pins
set locked {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]] || [string match eco_slew_* [$inst getName]] || \
      [$inst getName] in $scan_enable_cells} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
apply_padding
detailed_placement -max_displacement {200 20}
if {[catch { check_placement -verbose } message]} { error "illegal placement: $message" }
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
set far {}
foreach buffer $inserted {
  set inst [$block findInst $buffer]
  lassign [$inst getLocation] bx by
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      lassign [pin_location $load] lx ly
      set distance [expr {(abs($lx - $bx) + abs($ly - $by)) / double($dbu)}]
      lappend lines [format "%s at (%.2f, %.2f), %.2f um from %s/%s" $buffer [expr {double($bx) / $dbu}] \
        [expr {double($by) / $dbu}] $distance [[$load getInst] getName] [[$load getMTerm] getName]]
      if {$distance > $max_distance_um} { lappend far $buffer }
    }
  }
}
foreach buffer $slew_inserted {
  set inst [$block findInst $buffer]
  lassign [$inst getLocation] bx by
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [lindex [lmap other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set other } else continue }] 0]
    lassign [pin_location $driver] dx dy
    set distance [expr {(abs($dx - $bx) + abs($dy - $by)) / double($dbu)}]
    lappend slew_lines [format "%s at (%.2f, %.2f), %.2f um from its driver %s/%s" $buffer [expr {double($bx) / $dbu}] \
      [expr {double($by) / $dbu}] $distance [[$driver getInst] getName] [[$driver getMTerm] getName]]
    if {$distance > $max_distance_um} { lappend far $buffer }
  }
}
foreach name $scan_enable_cells {
  lassign [[$block findInst $name] getLocation] bx by
  lappend scan_enable_lines [format "%s at (%.2f, %.2f), %.2f um from the port" $name [expr {double($bx) / $dbu}] \
    [expr {double($by) / $dbu}] [expr {abs(double($bx) / $dbu - $port_x) + abs(double($by) / $dbu - $port_y)}]]
}
if {[llength $far]} { error "cells legalized more than $max_distance_um um from their pins or drivers: $far" }
set legal_timing [timing_lines]
global_route -end_incremental -allow_congestion -verbose

# the touched nets lose their wires and are routed again among the others; the clock trunk's wires were
# routed with pin windows in the first step and must not be routed here
lassign [clock_nets $block {clk_core clk_fabric}] trunk leaves
set trunk_touched {}
foreach net $trunk { if {[$net getName] in $touched} { lappend trunk_touched [$net getName] } }
if {[llength $trunk_touched]} { error "the delay cells touch clock trunk nets: $trunk_touched" }
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
# the nets that the router routes again: every net of two pins or more without a wire, since the database
# drops a net's wire when a pin joins or leaves it (so few wires are left to remove above)
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr unwired }
}
set route_start [clock seconds]
detailed_route -output_drc $reports/eco_hold_drc.rpt -verbose 1
set route_seconds [expr {[clock seconds] - $route_start}]
set violations [drt::detailed_route_num_drvs]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "nets without wire after the route: [lrange $unrouted 0 9]" }
stage_done eco_hold

lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] trunk_nets leaf_nets trunk_misses
set grid_misses [grid_layer_misses $block wires]
lassign [reserved_track_misses $block] reserved_shapes reserved_misses
set file [open $reports/eco_hold_layers.txt w]
foreach miss [concat $trunk_misses $grid_misses $reserved_misses] { puts $file $miss }
close $file

extract_to $build/eco_hold.spef
read_built_constraints
set slew_after [slew_pins [expr {1.0 - $slew_margin}]]
write_stage_report eco_hold [list \
  "slew repair (pins at [expr {round(100 * (1.0 - $slew_margin))}]% of their limit or more at some corner, extracted)" [concat \
    [list "pins before: [llength $slew_before]" "buffers added: [llength $slew_inserted]"] $slew_lines] \
  "changes (hold margin $hold_margin_ps ps, setup floor $setup_floor_ps ps at the endpoint)" [concat \
    [list "delay cells added: [llength $inserted]" "cells rejected for setup: $rejected"] $lines] \
  "scan enable delay (shift-mode hold; this session times the functional mode, where scan_en is 0)" $scan_enable_lines \
  "routing" [list \
    "nets without a wire before the route, routed again: $unwired (touched [llength [lsort -unique $touched]], wires removed here $destroyed)" \
    "router violations: $violations (eco_hold_drc.rpt)" \
    "detailed route time: $route_seconds s" \
    "trunk wires below M5 away from the net's pins: [llength $trunk_misses]" \
    "signal wires on M8 or M9: [llength $grid_misses]" \
    "wire shapes on M6 and M7: $reserved_shapes, on a reserved track: [llength $reserved_misses]"] \
  "timing before, extracted" $routed_timing \
  "timing after the delay cells, new nets estimated" $repaired_timing \
  "timing after legalization" $legal_timing \
  "timing with extracted parasitics of the new routes" [timing_lines] \
  "pins over their slew limit at some corner, extracted" [list [sta::max_slew_violation_count]] \
  "pins at [expr {round(100 * (1.0 - $slew_margin))}]% of their slew limit or more, extracted" \
    [concat [list [llength $slew_after]] [lmap entry $slew_after { format "%s: %.1f ps against %.1f" {*}$entry }]]]
