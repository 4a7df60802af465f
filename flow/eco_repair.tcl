source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl

# repairs of the ECO stage's first step, in a session started by flow/eco_route.tcl: a leaf buffer of its own
# for registers that stand far from their clock leaf, slew, capacitance, setup and hold repair with new and
# resized cells, legalization and an incremental global route. Then every wire goes except those of the
# clock trunk nets that the repairs left as they were, and the database is written for the routing sessions.
read_db $build/detail_route.odb
set block [ord::get_db_block]
if {![grt::have_routes]} { error "detail_route.odb holds no global routes" }
load_corners $corners
set_wire_models
bar_cells
foreach corner $corners { read_spef -corner $corner $build/detail_route.spef }
read_built_constraints
set routed_timing [timing_lines]
set dbu [$block getDbUnitsPerMicron]

# what each cell was before the fixes
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# each trunk net's pins with their cells' masters, places and orientations; a trunk net whose list differs
# after the repairs, or that is new, is routed again
proc trunk_pins {block} {
  lassign [clock_nets $block {clk_core clk_fabric}] trunk leaves
  set pins {}
  foreach net $trunk {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend list [list port [$bterm getName]] }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set trunk_before [trunk_pins $block]

# the global router follows every change from here, and routes the changed nets when it is closed
set_route_layers
global_route -start_incremental

# registers whose clock pin's slew at TT exceeds this, against sign-off's clock slew limit of 60 ps there.
# In the fourth pass the fabric reset synchronizer's two flops did (77.2 ps): the tree had hung them on a
# west-edge leaf 103 um away, while placement keeps them midway between the two pass-through columns that
# their reset reaches. Moving them to the leaf cost their reset paths 190 ps in a trial of this step, so
# each such group of registers gets a new leaf buffer beside it, of its old leaf's cell and fed by that
# leaf's own input net, so that its arrival stays with the old leaf's sisters.
set clock_slew_ps 55.0
set group_reach_um 20.0
proc clock_pin_slew_ps {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach transition {rise fall} {
    set text [$vertex slew_scenes_string $transition [list [sta::find_scene $corner]] max 0 4]
    if {![string is double -strict $text]} { error "clock slew at [get_full_name $pin] reads '$text'" }
    set worst [expr {max($worst, $text)}]
  }
  return $worst
}
proc pin_terms {iterm kind} {
  set found {}
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getSigType] in {POWER GROUND}} continue
    if {($kind eq "out" && [$other isOutputSignal]) || ($kind eq "in" && [$other isInputSignal])} { lappend found $other }
  }
  return $found
}
set far {}
foreach pin [clock_sink_pins] {
  set slew [clock_pin_slew_ps $pin TT]
  if {$slew <= $clock_slew_ps} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "no database pin for [get_full_name $pin]" }
  # a macro's clock pin is fed at the macro
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set leaf NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set leaf [$other getInst] }
  }
  if {$leaf eq "NULL"} { error "no driver on the clock net of [get_full_name $pin]" }
  lappend far [list $iterm $leaf $slew]
  puts [format "clock slew %.1f ps at TT on %s" $slew [get_full_name $pin]]
}
# groups: registers of one leaf within group_reach_um of the group's first
set groups {}
foreach entry $far {
  lassign $entry iterm leaf slew
  lassign [[$iterm getInst] getLocation] x y
  set placed 0
  for {set k 0} {$k < [llength $groups]} {incr k} {
    lassign [lindex $groups $k] group_leaf gx gy members
    if {$group_leaf eq $leaf && abs($gx - $x) + abs($gy - $y) <= $group_reach_um * $dbu} {
      lset groups $k 3 [concat $members [list $entry]]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend groups [list $leaf $x $y [list $entry]] }
}
set leaf_lines {}
set new_leaves 0
foreach group $groups {
  lassign $group leaf gx gy members
  set inputs [pin_terms [lindex [$leaf getITerms] 0] in]
  if {[llength $inputs] != 1} { error "leaf buffer [$leaf getName] has [llength $inputs] inputs" }
  set input [lindex $inputs 0]
  set output [lindex [pin_terms $input out] 0]
  set parent [$input getNet]
  set sum_x 0
  set sum_y 0
  foreach entry $members {
    lassign [[[lindex $entry 0] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name clkbuf_eco_${new_leaves}_[$parent getName]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block clknet_eco_${new_leaves}_[$parent getName]]
  $net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [[$input getMTerm] getName]] connect $parent
  [$buffer findITerm [[$output getMTerm] getName]] connect $net
  set names {}
  foreach entry $members {
    lassign $entry iterm old_leaf slew
    $iterm disconnect
    $iterm connect $net
    lappend names [format "%s (%.1f ps)" [[$iterm getInst] getName] $slew]
  }
  lappend leaf_lines "$name ([[$leaf getMaster] getName]) on [$parent getName], in place of [$leaf getName] for [join $names {, }]"
  incr new_leaves
}
foreach line $leaf_lines { puts "new leaf: $line" }

# slew and capacitance with a margin, since new nets are estimated from placement until they are routed;
# then setup with a margin for the new routes, and hold as in the earlier stages
set slew_margin 15
set cap_margin 10
set setup_margin_ps 15
set setup_iterations 400
# the full reroute took 16 ps of hold from the stack banks' write data at FF in the fifth pass, which this
# step had left with 10 ps, so the hold margin covers that loss
set hold_margin 20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $setup_iterations -verbose
repair_hold $hold_margin
set repaired_timing [timing_lines]

# only new and resized cells may move while they are legalized
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize eco_route
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
set legal_timing [timing_lines]
global_route -end_incremental -allow_congestion -verbose

# every signal and clock wire goes but those of the trunk nets that the repairs left as they were
set trunk_after [trunk_pins $block]
set touched {}
dict for {name pins} $trunk_after {
  if {![dict exists $trunk_before $name] || [dict get $trunk_before $name] ne $pins} { lappend touched $name }
}
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[dict exists $trunk_after [$net getName]] && [$net getName] ni $touched} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
write_db $build/eco_route_global.odb

# what the report of the stage takes from this session
set file [open $reports/eco_repair.tcl w]
puts $file [list set touched_trunk $touched]
puts $file [list set repair_sections [list \
  "changes" [concat [list \
    "cells added or resized: $changed" \
    "registers over $clock_slew_ps ps of clock slew at TT: [llength $far], given $new_leaves new leaf buffers"] \
    $leaf_lines [list [slvt_line $block]]] \
  "wires removed" [list \
    "nets whose wires were removed: $destroyed" \
    "trunk nets that keep their wires: $kept; trunk nets touched by the repairs, routed again: [llength $touched] ([join $touched {, }])"] \
  "timing before the fixes, extracted" $routed_timing \
  "timing after repair (slew margin $slew_margin%, capacitance margin $cap_margin%, setup margin $setup_margin_ps ps capped at $setup_iterations iterations, hold margin $hold_margin ps)" $repaired_timing \
  "timing after legalization" $legal_timing]]
close $file
