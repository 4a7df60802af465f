source [file join [file dirname [info script]] backend.tcl]

read_db $build/stitch.odb
set block [ord::get_db_block]
load_timing

# the HB delay cells are kept for hold repair after the tree, and the rest of the platform's bar stays
# off here. On the frozen netlist, with every xp cell barred and scan_en's setup still timed, repair ended
# at -77.8 ps; with HB alone barred and scan_en's setup no longer timed, at -9.5 ps.
set_dont_use [get_lib_cells */HB*]

# reset synchronizers near their far loads. The core one drives in_ready (north) and out_valid (south)
# through an AND each, and at the north edge its wire to out_valid alone took 270 ps of a 454 ps budget,
# so it moves 40% of the way from out_valid to in_ready, which has 90 ps more. The fabric one stands at
# the west pass-through column beside its reset pin, so that the fabric tree's column leaves clock it:
# midway between the columns, the tree hung it on a leaf 103 um away, whose own leaf buffer after routing
# set the fabric clock's skew (83 ps at FF in the fourth pass). Held in a placement region instead, they
# crashed the detailed placer once repair had run.
proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

proc is_flop {inst} { return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] }

proc pin_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc move_cells {pattern x y} {
  set moved 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved
  }
  if {!$moved} { error "no cell matches $pattern" }
  puts [format "%d cells of %s moved to (%.2f, %.2f)" $moved $pattern [expr {$x / double([$::block getDbUnitsPerMicron])}] [expr {$y / double([$::block getDbUnitsPerMicron])}]]
}

lassign [pin_centre out_valid] out_x out_y
lassign [pin_centre in_ready] in_x in_y
move_cells {u_sync_core.*} [expr {$out_x + 0.4 * ($in_x - $out_x)}] [expr {$out_y + 0.4 * ($in_y - $out_y)}]
lassign [pin_centre rst_fabric_n] reset_x reset_y
move_cells {u_sync_fabric.*} [expr {[[$block getCoreArea] xMin] + [$block getDbUnitsPerMicron]}] $reset_y

# the west pass-through column. Global placement pushed 41 of its flops up to 105 um east along the north
# row's channels, where the fabric tree gave them leaves 80 ps earlier than the column's. Each first-stage
# flop and the gates between it and its map_in pin go back to the west edge at the pin's height.
proc cells_to_flop {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lappend cells $inst
    if {[is_flop $inst] || $depth == 0} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend cells {*}[cells_to_flop [$output getNet] [expr {$depth - 1}]] }
    }
  }
  return $cells
}

set column_x [expr {[[$block getCoreArea] xMin] + [$block getDbUnitsPerMicron]}]
set column 0
foreach name [ports map_in*] {
  set y [lindex [pin_centre $name] 1]
  foreach cell [cells_to_flop [[$block findBTerm $name] getNet] 3] {
    $cell setLocation [expr {int($column_x)}] [expr {int($y)}]
    if {[is_flop $cell]} { incr column }
  }
}
if {$column != [llength [ports map_in*]]} { error "west pass-through column: $column flops traced from map_in" }
puts "west pass-through column: $column flops and the gates ahead of them moved to the west edge"

# a buffer at every data port, so that the ports see one known cell
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# pass-through clear tree. Left to repair, the fabric reset reached the columns through a daisy chain of
# buffers, each driving about 100 column gates: 566 ps of slew with the synchronizer midway (fourth pass),
# and -149.5 ps of setup to the east column with it at the west edge (fifth pass). The tree is built here
# instead: a buffer for each group of at most 24 gates along a column, and a driver for each column's group
# buffers; repair then buffers the long wire from the synchronizer to the column drivers.
set clear_net ""
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driven 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match u_sync_fabric.* [[$iterm getInst] getName]]} { set driven 1 }
    if {[$iterm isInputSignal] && [string match u_map.* [[$iterm getInst] getName]]} { incr count }
  }
  if {$driven && $count > $most} {
    set most $count
    set clear_net $net
  }
}
if {$most < 2 * [llength [ports map_in*]]} { error "pass-through clear net: $most column gates on the busiest net" }
set dbu [$block getDbUnitsPerMicron]
set middle [[$block getCoreArea] xCenter]
set group_limit 24
set sides {}
foreach iterm [$clear_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  dict lappend sides [expr {$x < $middle ? "west" : "east"}] [list $y $x "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
}
set clear_buffers 0
dict for {side loads} $sides {
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($group_limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set group_pins {}
  set side_x 0.0
  set side_y 0.0
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      lassign $entry y x name
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} { error "no timing pin $name" }
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group] / $dbu}]
    set y [expr {$sum_y / [llength $group] / $dbu}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [$clear_net getName] -load_pins $pins -location [list $x $y] \
      -buffer_name clear_${side}_$clear_buffers -net_name clear_${side}_net_$clear_buffers
    # the tool appends a number to the buffer's name, so the buffer is found from one of its loads
    set buffer ""
    foreach iterm [[[lindex $group 0 3] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    lappend group_pins [sta::find_pin [$buffer getName]/A]
    set side_x [expr {$side_x + $x}]
    set side_y [expr {$side_y + $y}]
    incr clear_buffers
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$clear_net getName] -load_pins $group_pins \
    -location [list [expr {$side_x / $groups}] [expr {$side_y / $groups}]] \
    -buffer_name clear_${side}_driver -net_name clear_${side}_trunk
  puts [format "pass-through clear tree, %s column: %d gates in %d groups of at most %d" $side [llength $loads] $groups $group_limit]
}

# buffer trees for the other high-fanout data nets (flow/fanout_tree.tcl); the scan enable's distribution
# is left to repair, below
source $flow_dir/fanout_tree.tcl
set scan_enable_nets [list [[[$block findBTerm scan_en] getNet] getName]]
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend scan_enable_nets [[$output getNet] getName] }
  }
}
build_fanout_trees $block $scan_enable_nets $reports/fanout_trees.txt

# electrical and timing repair, then legal placement; padding is set after repair, which may delete cells that it names.
# The functional constraints hold scan_en at 0, and repair skips a constant net, so its 11,500 loads saw 400 ps
# of slew in the first pass; the net is buffered with the enable free, and timing repair goes on with it held,
# since its setup at the functional clock belongs to no mode. The SI pins' hold checks stay timed either way.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]


estimate_parasitics -placement
repair_timing -setup -repair_tns 100
apply_padding
detailed_placement
optimize_mirroring
if {[catch { check_placement -verbose } message]} { error "illegal placement: $message" }

# supplies of every cell, the new buffers included
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { error "$floating supply pins unconnected" }
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner with the functional constraints
estimate_parasitics -placement
if {![check_setup -verbose]} { error "check_setup found unconstrained or unclocked points" }
set timing $reports/detail_place_timing.txt
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing

# worst endpoint of each unit and stage of the traversal loop
set loop_stages {
  u_traversal.u_scheduler IS u_traversal.u_frame_stack RD u_traversal.u_job_table RD u_traversal.u_loop RD-DS-BC
  u_traversal.u_lanes LA-LC u_traversal.u_write_back WB
}
set worst {}
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set inst [regsub {/[^/]+$} $endpoint ""]
  if {![regexp {^(u_traversal\.u_[a-z_]+|u_[a-z_]+)\.} $inst -> unit]} { set unit "(top)" }
  set stage [expr {[dict exists $loop_stages $unit] ? [dict get $loop_stages $unit] : "-"}]
  set key "$stage $unit"
  set slack [get_property $path_end slack]
  if {![dict exists $worst $key]} { dict set worst $key [list $slack $endpoint [get_full_name [get_property $path_end startpoint]]] }
  if {$slack < 0} { dict incr failing $key }
}
set table [open $reports/detail_place_stages.txt w]
puts $table [format "%-9s %-26s %10s %8s  %s" stage unit slack_ps failing "worst path"]
set order {}
dict for {key entry} $worst { lappend order [list [lindex $entry 0] $key] }
foreach pair [lsort -real -index 0 $order] {
  set key [lindex $pair 1]
  lassign [dict get $worst $key] slack endpoint startpoint
  set count [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}]
  puts $table [format "%-9s %-26s %10.1f %8d  %s -> %s" {*}$key $slack $count $startpoint $endpoint]
}
close $table

stage_done detail_place
