# Buffer trees for high-fanout data nets, built by load location before electrical repair.
#
# Left to repair, a select net of the loop datapath with some 380 loads left placement as a daisy chain
# of BUFx24 "wire" buffers, each driving about 100 loads over 30 to 60 um, with the next buffer at the
# far end of the loaded wire. Extraction of the sixth routed pass put 110 ps of wire delay and 330 ps of
# slew on one such hop, where global-route parasitics had given 64 ps and 196 ps (same wire capacitance,
# about 1.7 times the resistance): the estimates cannot be trusted on long, heavily loaded wires, so such
# wires are not built. Each net with more than fanout_net_limit loads is split here into compact groups of
# at most fanout_group_limit loads, the fewest such groups, by recursive splits along the longer side of
# the group's box, with a buffer at each group's centre; the group buffers are grouped the same way, level
# by level, until the driver sees at most fanout_group_limit loads. Timing repair then sizes the buffers.

set fanout_net_limit 32
set fanout_group_limit 16

# {x y name} entries into the fewest groups of at most limit, split along the longer side of their box in
# proportion to the groups on each side
proc fanout_halves {entries limit} {
  set count [llength $entries]
  if {$count <= $limit} { return [list $entries] }
  set groups [expr {($count + $limit - 1) / $limit}]
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $entries]
  set half [expr {int(round($count * ($groups / 2) / double($groups)))}]
  return [concat [fanout_halves [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [fanout_halves [lrange $sorted $half end] $limit]]
}

# nets that keep their own buffering: clocks and what a clock pin loads, constants, the scan enable's
# distribution (timed in no functional path, buffered by repair with its case analysis lifted)
proc fanout_candidates {block skip_nets} {
  global fanout_net_limit
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getName] in $skip_nets} continue
    set loads 0
    set driver ""
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} { set clocked 1 }
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads <= $fanout_net_limit || $driver eq "" || $clocked} continue
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master] || [string match ICG* $master]} continue
    lappend candidates $net
  }
  return $candidates
}

# one tree; returns the number of buffers per level
proc fanout_tree {block net serial_name} {
  global fanout_group_limit
  upvar $serial_name serial
  set dbu [$block getDbUnitsPerMicron]
  set net_name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set counts {}
  set level 0
  while {[llength $loads] > $fanout_group_limit} {
    set cell [expr {$level == 0 ? "BUFx4f_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
    set next {}
    foreach group [fanout_halves $loads $fanout_group_limit] {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $group {
        lassign $entry x y name
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "fanout tree of $net_name: no timing pin $name" }
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins \
        -location [list $x $y] -buffer_name fanout_$serial -net_name fanout_net_$serial
      # the tool appends a number to the names, so the buffer is found as the driver of the group's net
      set buffer ""
      set first [$block findITerm [lindex $group 0 2]]
      if {$first eq "NULL" || $first eq ""} { error "fanout tree of $net_name: no pin [lindex $group 0 2]" }
      foreach iterm [[$first getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
      }
      if {$buffer eq "" || ![string match fanout_$serial* [$buffer getName]]} {
        error "fanout tree of $net_name: group buffer fanout_$serial not found"
      }
      lappend next [list $x $y "[$buffer getName]/A"]
      incr serial
    }
    lappend counts [llength $next]
    set loads $next
    incr level
  }
  return $counts
}

proc build_fanout_trees {block skip_nets report} {
  global fanout_net_limit fanout_group_limit
  set serial 0
  set file [open $report w]
  puts $file "fanout trees: nets with more than $fanout_net_limit loads, groups of at most $fanout_group_limit (flow/fanout_tree.tcl)"
  puts $file [format "%-48s %-26s %6s  %s" net driver loads "buffers by level"]
  set nets 0
  foreach net [fanout_candidates $block $skip_nets] {
    set name [$net getName]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
    }
    set counts [fanout_tree $block $net serial]
    puts $file [format "%-48s %-26s %6d  %s" $name $driver $loads $counts]
    incr nets
  }
  puts $file "nets: $nets, buffers: $serial"
  close $file
  puts "fanout trees: $nets nets, $serial buffers ($report)"
  return $serial
}
