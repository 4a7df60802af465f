source [file join [file dirname [info script]] backend.tcl]

read_db $build/detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
load_corners $corners
read_constraints $func_sdc
set_wire_models
bar_cells

# the builder would give the SRAMs a tree of their own, clocked well before the registers,
# so their clock pins are left off while it runs and hung on the register tree after
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# dummy loads are off, since with three corners loaded the builder picks one from a library without a LEF
# master (CTS-0118); the nets get no wider rule, which the global router spent most of an hour taking off
# again one net at a time to clear the congestion (GRT-0273)
set tree_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# a buffer beside each clock pin, so that the port's driving cell sees a short net; placed before
# the tree, it would leave the builder with a buffered root that it no longer rebuilds
foreach clock {clk_core clk_fabric} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell $tree_buffer -net $clock -location [list $x $y] -buffer_name clkbuf_port_$clock
}

# leaf nets: nets of the ungated tree that clock registers, at the tree's most common leaf depth. The
# builder hangs clock gates higher up, and in the second pass a register or two hung two levels below the
# root, so that an SRAM fed two levels above that leaf was clocked at the root (157 ps against a mean of 269).
proc leaf_nets {root} {
  set leaves {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {$depth + 1}]] }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf} { dict lappend leaves $depth $net }
  }
  set common ""
  dict for {depth list} $leaves {
    if {$common eq "" || [llength $list] > [llength [dict get $leaves $common]]} { set common $depth }
  }
  return [dict get $leaves $common]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driving cell"
}

# each SRAM clock pin gets a buffer of its own, fed two levels above its nearest leaf buffer. The pins
# stand 40 to 75 um from any leaf buffer, and that wire alone takes 45 to 60 ps at SS: fed from the leaf
# buffer's own input, the SRAMs were clocked at 245 to 287 ps against a register mean of 234 ps, and
# from two levels up at 219 to 270 ps. The buffer stands midway between the feed's driver and the pin.
# Beside the driver it drove up to 43 um of leaf wire and 25 fF of pin, and the pins' slew reached 60 to
# 78 ps at TT; at the pin, the long wire loaded upper tree nets and the registers' spread rose to 167 ps.
set sram_buffer BUFx16f_ASAP7_75t_SL
set macro_buffers 0
foreach entry $macro_pins {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set nearest ""
  set best 1e30
  foreach leaf [leaf_nets $root] {
    lassign [[[driver_of $leaf] getInst] getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$nearest eq ""} { error "no leaf of the [$root getName] tree for $name" }
  set feed $nearest
  foreach level {1 2} {
    set driver [[driver_of $feed] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]]} break
    set feed $input
  }
  $iterm connect $feed
  lassign [[[driver_of $feed] getInst] getLocation] x y
  set x [expr {($x + [$box xCenter]) / 2.0 / $dbu}]
  set y [expr {($y + [$box yCenter]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $sram_buffer -net [$feed getName] -load_pins [sta::find_pin $name] \
    -location [list $x $y] -buffer_name clkbuf_sram_$macro_buffers
  incr macro_buffers
}
legalize cts

# scan chains in the order of the tree's leaf nets. Stitched by location before the tree, 1,586 of the
# scan paths that crossed leaf nets took hold buffers after it, and none within one leaf net did. Each
# chain keeps its flops, its first and its last, and takes the rest a leaf net at a time, the nets and the
# flops within each in nearest-neighbour order; buffers left without loads go.
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return ""
}

proc unloaded_buffers {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[llength [$net getBTerms]] || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc nearest_first {start items} {
  set ordered {}
  lassign $start x y
  while {[llength $items]} {
    set best 0
    set distance 1e30
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] item_x item_y
      set d [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$d < $distance} { set distance $d; set best $index }
    }
    set item [lindex $items $best]
    lappend ordered $item
    lassign $item x y
    set items [lreplace $items $best $best]
  }
  return $ordered
}

# registers off the leaf level. In a trial at three threads the builder clustered one east-column flop
# (map_out[0]) onto a west-edge leaf 236 um away, and clock-net repair buffered that wire, so that the flop
# was clocked 100 ps after the rest of the fabric tree. An ungated register whose clock net is not a leaf
# net moves to the leaf net whose driver stands nearest, and the buffers left without loads go.
proc gated {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set stray_lines {}
foreach clock {clk_core clk_fabric} {
  set leaves [leaf_nets [[$block findBTerm $clock] getNet]]
  set leaf_names {}
  set drivers {}
  foreach leaf $leaves {
    dict set leaf_names [$leaf getName] 1
    lappend drivers [list {*}[[[driver_of $leaf] getInst] getLocation] $leaf]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[dict exists $leaf_names [$net getName]] || [gated $net]} continue
    set root $net
    while {1} {
      set driver ""
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set root [[$driver findITerm A] getNet]
    }
    if {[llength [$root getBTerms]] == 0 || [[lindex [$root getBTerms] 0] getName] ne $clock} continue
    lassign [$inst getLocation] x y
    set nearest [lindex [lsort -real -index 0 [lmap entry $drivers {
      list [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}] [lindex $entry 2]
    }]] 0 1]
    set old_name [$net getName]
    $pin disconnect
    $pin connect $nearest
    unloaded_buffers $net
    lappend stray_lines "[$inst getName] from $old_name to [$nearest getName]"
  }
}
foreach line $stray_lines { puts "register moved to a leaf: $line" }

set reordered 0
for {set chain 0} {$chain < 16} {incr chain} {
  set flops {}
  set inst [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$inst ne ""} {
    lappend flops $inst
    set inst [scan_successor [[$inst findITerm QN] getNet]]
  }
  if {[llength $flops] < 3} { error "scan chain $chain traced to [llength $flops] flops" }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups {}
  foreach inst [lrange $flops 1 end-1] { dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst }
  set centres {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
  }
  set order [list $first]
  set position [$first getLocation]
  foreach centre [nearest_first $position $centres] {
    set members {}
    foreach inst [dict get $groups [lindex $centre 2]] { lappend members [list {*}[$inst getLocation] $inst] }
    foreach member [nearest_first $position $members] {
      lappend order [lindex $member 2]
      set position [lrange $member 0 1]
    }
  }
  lappend order $last
  if {[llength $order] != [llength $flops]} { error "scan chain $chain reordered to [llength $order] of [llength $flops] flops" }
  set previous $first
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
    unloaded_buffers $old
    set previous $inst
  }
  incr reordered [llength $groups]
}
puts "scan chains reordered over $reordered leaf groups"
legalize cts_scan

# timing with the built tree; port budgets now count from the registers' mean arrival
estimate_parasitics -placement
read_built_constraints
set tree_timing [timing_lines]
set tree_clocks [clock_lines]

# setup repair is capped, since a netlist far from closure would otherwise hold the stage for hours
set setup_iterations 1500
set hold_margin 10
repair_timing -setup -max_iterations $setup_iterations -verbose
repair_hold $hold_margin
set repaired_timing [timing_lines]
legalize cts

# legalizing the hold buffers moved cells up to 44 um and cost about 100 ps of setup in every run so far,
# so setup is repaired once more on the legal placement, with a short cap, before a second legalization
estimate_parasitics -placement
set legal_timing [timing_lines]
repair_timing -setup -max_iterations 300 -verbose
legalize cts_second

global_connect
estimate_parasitics -placement
write_stage_report cts [list \
  "timing after the tree, before repair" $tree_timing \
  "clock arrival after the tree, before repair (ps)" $tree_clocks \
  "timing after repair, before legalization (setup capped at $setup_iterations iterations, hold margin $hold_margin ps)" $repaired_timing \
  "timing after repair and legalization" $legal_timing \
  "timing after a second setup repair and legalization" [timing_lines] \
  "clock arrival after repair (ps)" [clock_lines] \
  "tree" [concat [list "SRAM clock pins hung on the register tree: $macro_buffers, each by a buffer of its own" \
    "registers moved from off the leaf level to a leaf net: [llength $stray_lines]"] $stray_lines [list [slvt_line $block]]]]

stage_done cts
