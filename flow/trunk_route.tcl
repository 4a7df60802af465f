# Routing of the clock trunk: the nets above the leaf level are routed before every other net, with M2 to M4
# obstructed except a window around each pin of the nets being routed, so that the router can only drop a
# via stack at a pin and must run on M5 to M7 between pins. The record of the method is runs/clock-layers.rst:
# routed with every net at once, the trunk left 92 shapes off M5 to M7 in the release run; with windows it left
# 22, each inside or across a window that was open for another trunk net. So the trunk is routed in groups, and
# two nets whose windows or global routes meet go to different groups: a net can then use no window but its own.
# Each routing call runs in an OpenROAD session of its own (flow/route_session.tcl), since the router refused
# copied guides on a second call in one session (DRT-0218).

set trunk_window_um 0.25
set trunk_obstructed {M2 M3 M4}

# groups of trunk nets in which no net's window meets another net's window or global route. Two nets conflict
# when a window of one overlaps a guide box of the other on any layer (a route on M5 that passes over a
# window can jog down into it) or a window of the other. Greedy colouring, most conflicts first, names sorted
# for a fixed order. Returns {groups conflicts}: a list of lists of net names and the number of conflicting pairs.
proc trunk_groups {block nets grow} {
  set pitch [gcell_pitch $block]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  # gcell buckets of every guide box and window, each entry {net box}
  set buckets {}
  set windows {}
  foreach net $nets {
    set name [$net getName]
    if {![llength [$net getGuides]]} { error "trunk net $name has no global route" }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set own [terminal_boxes $net $grow]
    dict set windows $name $own
    foreach box [concat $boxes $own] {
      lassign $box bx1 by1 bx2 by2
      for {set gx [expr {($bx1 - $x0) / $pitch}]} {$gx <= ($bx2 - $x0) / $pitch} {incr gx} {
        for {set gy [expr {($by1 - $y0) / $pitch}]} {$gy <= ($by2 - $y0) / $pitch} {incr gy} {
          dict lappend buckets $gx,$gy [list $name $box]
        }
      }
    }
  }
  set conflicts {}
  foreach net $nets { dict set conflicts [$net getName] {} }
  set pairs 0
  dict for {name own} $windows {
    foreach window $own {
      lassign $window wx1 wy1 wx2 wy2
      for {set gx [expr {($wx1 - $x0) / $pitch}]} {$gx <= ($wx2 - $x0) / $pitch} {incr gx} {
        for {set gy [expr {($wy1 - $y0) / $pitch}]} {$gy <= ($wy2 - $y0) / $pitch} {incr gy} {
          if {![dict exists $buckets $gx,$gy]} continue
          foreach entry [dict get $buckets $gx,$gy] {
            lassign $entry other box
            if {$other eq $name || $other in [dict get $conflicts $name]} continue
            lassign $box bx1 by1 bx2 by2
            if {$bx1 < $wx2 && $wx1 < $bx2 && $by1 < $wy2 && $wy1 < $by2} {
              dict lappend conflicts $name $other
              dict lappend conflicts $other $name
              incr pairs
            }
          }
        }
      }
    }
  }
  set order [lsort -command [list apply {{conflicts a b} {
    set difference [expr {[llength [dict get $conflicts $b]] - [llength [dict get $conflicts $a]]}]
    if {$difference} { return $difference }
    return [string compare $a $b]
  }} $conflicts] [dict keys $conflicts]]
  set colour {}
  set groups {}
  foreach name $order {
    set used {}
    foreach other [dict get $conflicts $name] {
      if {[dict exists $colour $other]} { dict set used [dict get $colour $other] 1 }
    }
    set index 0
    while {[dict exists $used $index]} { incr index }
    dict set colour $name $index
    if {$index >= [llength $groups]} { lappend groups {} }
    lset groups $index [concat [lindex $groups $index] [list $name]]
  }
  return [list $groups $pairs]
}

# rectangles that cover an area box outside a set of hole boxes, as horizontal bands
proc outside_boxes {area holes} {
  lassign $area ax1 ay1 ax2 ay2
  set ys [list $ay1 $ay2]
  set inside {}
  foreach box $holes {
    lassign $box a b c d
    if {$a >= $ax2 || $c <= $ax1 || $b >= $ay2 || $d <= $ay1} continue
    lappend inside $box
    if {$b > $ay1} { lappend ys $b }
    if {$d < $ay2} { lappend ys $d }
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set k 0} {$k < [llength $ys] - 1} {incr k} {
    set y1 [lindex $ys $k]
    set y2 [lindex $ys [expr {$k + 1}]]
    set spans {}
    foreach box $inside {
      lassign $box a b c d
      if {$b < $y2 && $d > $y1} { lappend spans [list $a $c] }
    }
    set x $ax1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a c
      if {$a > $x} { lappend rects [list $x $y1 [expr {min($a, $ax2)}] $y2] }
      if {$c > $x} { set x $c }
      if {$x >= $ax2} break
    }
    if {$x < $ax2} { lappend rects [list $x $y1 $ax2 $y2] }
  }
  return $rects
}

# Obstructions in M2 to M4 over the routed nets' global routes, grown by one gcell, with holes at the nets'
# own pin windows and around every wire already in place on that layer. Without the holes, a trunk net routed
# in an earlier session stood inside the obstructions and the router reported it as a short against them.
# The kit asks 72 nm between a wide shape, as an obstruction is, and a wire on M2 to M4; with holes grown by
# 50 nm the router reported spacing against the obstructions and rerouted the wires in place into them. At
# 100 nm a new wire beside one in place would need 24 nm of spacing, its 24 nm of width and 72 nm to the
# obstruction, 120 nm in all, so none fits. The router's patches (min-area rectangles at vias and wire ends,
# up to 43 nm beyond a via's centre on M4 in the trial) are not read by the path iterator, so a hole is grown
# by patch_reach_um more along the layer's direction, where the patches lie; without it the first trial of
# the stage reported 41 spacing violations between the first group's patches and the second group's
# obstructions. Returns the rectangles as {layer x1 y1 x2 y2}.
set hole_margin_um 0.10
set patch_reach_um 0.09
# metal boxes of a net's wire as {layer x1 y1 x2 y2} (wire_path_boxes in flow/route_checks.tcl)
proc wire_boxes {net} {
  return [wire_path_boxes [$net getWire]]
}
#
# With per_gcell set, as for a net routed again among every other wire, the areas are cut into gcells first:
# there every gcell holds tens of holes, and a band decomposition of a whole area over all of them would give
# a rectangle count that grows with the product of the area's bands and holes.
proc trunk_obstructions {block routed windows {per_gcell 0}} {
  global trunk_obstructed hole_margin_um
  set pitch [gcell_pitch $block]
  set die [$block getDieArea]
  set margin [expr {int($hole_margin_um * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach net $routed {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend areas [list [expr {max([$box xMin] - $pitch, [$die xMin])}] [expr {max([$box yMin] - $pitch, [$die yMin])}] \
        [expr {min([$box xMax] + $pitch, [$die xMax])}] [expr {min([$box yMax] + $pitch, [$die yMax])}]]
    }
  }
  set areas [lsort -unique $areas]
  if {$per_gcell} {
    set cells {}
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      for {set gx [expr {($x1 - [$die xMin]) / $pitch}]} {[$die xMin] + $gx * $pitch < $x2} {incr gx} {
        for {set gy [expr {($y1 - [$die yMin]) / $pitch}]} {[$die yMin] + $gy * $pitch < $y2} {incr gy} {
          set cx [expr {[$die xMin] + $gx * $pitch}]
          set cy [expr {[$die yMin] + $gy * $pitch}]
          dict set cells [list $cx $cy [expr {min($cx + $pitch, [$die xMax])}] [expr {min($cy + $pitch, [$die yMax])}]] 1
        }
      }
    }
    set areas [dict keys $cells]
  }
  # the nets' terminal boxes bound a wire to within a few gcells; only wires near the areas are read
  lassign [lindex $areas 0] bx1 by1 bx2 by2
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    set bx1 [expr {min($bx1, $x1)}]
    set by1 [expr {min($by1, $y1)}]
    set bx2 [expr {max($bx2, $x2)}]
    set by2 [expr {max($by2, $y2)}]
  }
  set skip {}
  foreach net $routed { dict set skip [$net getName] 1 }
  set holes {}
  set grow {}
  set tech [ord::get_db_tech]
  set along [expr {$margin + int($::patch_reach_um * [$block getDbUnitsPerMicron])}]
  foreach layer $trunk_obstructed {
    dict set holes $layer $windows
    dict set grow $layer [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? [list $along $margin] : [list $margin $along]}]
  }
  set read 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
    set reach [terminal_boxes $net [expr {4 * $pitch}]]
    set near 0
    foreach box $reach {
      lassign $box x1 y1 x2 y2
      if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} { set near 1; break }
    }
    if {!$near} continue
    incr read
    foreach shape [wire_boxes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ni $trunk_obstructed} continue
      lassign [dict get $grow $layer] gx gy
      dict lappend holes $layer [list [expr {$x1 - $gx}] [expr {$y1 - $gy}] [expr {$x2 + $gx}] [expr {$y2 + $gy}]]
    }
  }
  # holes by gcell, so that each area sees only its own
  set rects {}
  foreach layer $trunk_obstructed {
    set buckets {}
    foreach hole [dict get $holes $layer] {
      lassign $hole x1 y1 x2 y2
      for {set gx [expr {$x1 / $pitch}]} {$gx <= $x2 / $pitch} {incr gx} {
        for {set gy [expr {$y1 / $pitch}]} {$gy <= $y2 / $pitch} {incr gy} { dict lappend buckets $gx,$gy $hole }
      }
    }
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      set near {}
      for {set gx [expr {$x1 / $pitch}]} {$gx <= $x2 / $pitch} {incr gx} {
        for {set gy [expr {$y1 / $pitch}]} {$gy <= $y2 / $pitch} {incr gy} {
          if {[dict exists $buckets $gx,$gy]} { lappend near {*}[dict get $buckets $gx,$gy] }
        }
      }
      foreach rect [outside_boxes $area [lsort -unique $near]] { lappend rects [list $layer {*}$rect] }
    }
  }
  puts "obstructions: [llength $areas] areas over the global routes, $read nets with wires read for holes"
  return $rects
}

# the global routes of a net, copied from the same net of another database
proc copy_guides {net source_block} {
  set tech [ord::get_db_tech]
  set source [$source_block findNet [$net getName]]
  if {$source eq "NULL"} { error "net [$net getName] is missing from the database of global routes" }
  set copied 0
  foreach guide [$source getGuides] {
    set layer [$tech findLayer [[$guide getLayer] getName]]
    set via_layer [$tech findLayer [[$guide getViaLayer] getName]]
    set copy [odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    incr copied
  }
  return $copied
}

# runs one routing call in a session of its own and returns its result line, "ROUTED <seconds> <violations>"
proc route_session {in out nets drc log {mend 0}} {
  global build flow_dir
  set list $out.nets
  set file [open $list w]
  foreach name $nets { puts $file $name }
  close $file
  set env_line [list env ROUTE_IN=$in ROUTE_OUT=$out ROUTE_NETS=$list ROUTE_GUIDES=$::route_guides ROUTE_DRC=$drc ROUTE_MEND=$mend]
  if {[catch {exec {*}$env_line openroad -no_splash -threads $::env(FLOW_THREADS) -exit $flow_dir/route_session.tcl > $log 2>@1} message]} {
    error "routing session for $out failed, log $log: $message"
  }
  set result ""
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[string match "ROUTED *" $line]} { set result $line }
  }
  close $file
  if {$result eq "" || ![file exists $out]} { error "routing session for $out gave no result, log $log" }
  return $result
}

# the project rule check (flow/check/rules.tcl) on a database, for its clock-layer item: returns the number of
# clock shapes off M5 to M7 beyond the check's pin-access reach and the names of the nets that carry them
proc clock_layer_offenders {db log} {
  global flow_dir build
  # the check exits with 1 when any of its items misses; its report says which
  catch {exec env CHECK_DB=$db openroad -no_splash -threads $::env(FLOW_THREADS) -exit $flow_dir/check/rules.tcl > $log 2>@1}
  set report $build/reports/[file rootname [file tail $db]]_rules.txt
  if {![file exists $report]} { error "the rule check wrote no report for $db, log $log" }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set count ""
  set nets {}
  foreach line $lines {
    if {[regexp {^(PASS|MISS) clock_layers: .* (\d+) off M5 to M7} $line -> verdict number]} { set count $number }
    if {[regexp {^  clock_layers: net (.+): (wire|via) } $line -> name]} { lappend nets $name }
  }
  if {$count eq ""} { error "no clock_layers line in $report" }
  return [list $count [lsort -unique $nets]]
}

# routes the named trunk nets in groups, a session each, starting from database in; the groups are planned on
# plan_block, a database that holds the nets' global routes. mend: the nets are routed again among every
# other wire (obstructions cut by gcell). Returns {out lines violations seconds}, out being
# the last database written (in itself when there is no net).
proc route_trunk_groups {in names plan_block prefix {mend 0}} {
  global trunk_window_um build reports
  set nets {}
  foreach name $names {
    set net [$plan_block findNet $name]
    if {$net eq "NULL"} { error "no trunk net $name to plan" }
    lappend nets $net
  }
  set start [clock seconds]
  set violations 0
  set lines {}
  if {![llength $nets]} { return [list $in $lines 0 0] }
  set grow [expr {int($trunk_window_um * [$plan_block getDbUnitsPerMicron])}]
  lassign [trunk_groups $plan_block $nets $grow] groups pairs
  lappend lines "[llength $nets] trunk nets, $pairs pairs whose windows or global routes meet, [llength $groups] groups"
  set index 0
  set first $in
  foreach group $groups {
    set out $build/${prefix}$index.odb
    lassign [route_session $in $out $group $reports/${prefix}${index}_drc.rpt $build/logs/${prefix}$index.log $mend] word seconds count
    lappend lines "group $index: [llength $group] nets, $seconds s, router violations $count"
    puts "$prefix group $index: [llength $group] nets routed in $seconds s, violations $count"
    incr violations $count
    if {$in ne $first} { file delete $in $in.nets }
    set in $out
    incr index
  }
  return [list $in $lines $violations [expr {[clock seconds] - $start}]]
}

# Wires held during a routing call (flow/route_session.tcl). A net that keeps its wires leaves the router for the
# call: its wire is detached, its global routes are set aside and the net is made special, without guides (the
# router reads a special net's guides and stops on them), while its metal and cut shapes, the router's patches
# included, stand as obstructions wherever a routed net can reach them. The router can then neither reroute a
# wire in place (the tenth pass's ECO step found two trunk nets rerouted off M5 to M7 by the call that routed
# every other net) nor spend a first-iteration worker on wires in place where no routed net runs: with the kept
# wires as nets, the first iteration covered every worker on the die, and one net alone took 264 s (trunk group
# 10 of the tenth pass).
#
# metal and cut boxes of a net's wire as {layer x1 y1 x2 y2}: the path shapes, every box of each via at its
# origin, and the patches. The path iterator skips patches, so they are read as the wire's RECT entries: the
# decoder gives the point that each one is offset from, and the raw entries (codec opcode 14 under mask 31,
# followed by three operands, opcode 11) give the four offsets, matched in order.
proc held_wire_boxes {wire name} {
  set boxes [wire_path_boxes $wire 1]
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} continue
    set entry {}
    for {set k 0} {$k < 4} {incr k} {
      if {$k && ($i + $k >= $length || ([$wire getOpcode [expr {$i + $k}]] & 31) != 11)} {
        error "net $name: patch entry $i is not followed by three operands"
      }
      lappend entry [$wire getData [expr {$i + $k}]]
    }
    lappend offsets $entry
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set index 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set point [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$index >= [llength $offsets] || ![llength $point]} { error "net $name: patch $index without its entry or point" }
      lassign $point x y
      lassign [lindex $offsets $index] dx1 dy1 dx2 dy2
      lappend boxes [list [[$decoder getLayer] getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      incr index
    }
  }
  if {$index != [llength $offsets]} { error "net $name: the decoder read $index patches of [llength $offsets]" }
  return $boxes
}

# a wire's entries (opcode and operand of each) as one checksum with their count
proc wire_signature {wire} {
  set entries {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} { lappend entries [$wire getOpcode $i] [$wire getData $i] }
  return [list $length [zlib crc32 [join $entries ,]]]
}

# holds the wires of nets: areas is a list of boxes that bound where obstructions are needed, or "all". Returns
# {records obstructions shapes}, the records for release_wires.
proc hold_wires {block nets areas} {
  set tech [$block getTech]
  set pitch [gcell_pitch $block]
  set buckets {}
  if {$areas ne "all"} {
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      for {set gx [expr {$x1 / $pitch}]} {$gx <= $x2 / $pitch} {incr gx} {
        for {set gy [expr {$y1 / $pitch}]} {$gy <= $y2 / $pitch} {incr gy} { dict lappend buckets $gx,$gy $area }
      }
    }
  }
  set records {}
  set obstructions {}
  set layers {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "net [$net getName] has no wire to hold" }
    set near 1
    if {$areas ne "all"} {
      # the wire's own bounding box is not readable here (a std::optional in the Tcl interface), so a net's
      # shapes are read where its pins' bounding box, grown by ten gcells, meets an area
      set near 0
      set boxes [terminal_boxes $net 0]
      if {[llength $boxes]} {
        lassign [lindex $boxes 0] bx1 by1 bx2 by2
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          set bx1 [expr {min($bx1, $x1)}]; set by1 [expr {min($by1, $y1)}]
          set bx2 [expr {max($bx2, $x2)}]; set by2 [expr {max($by2, $y2)}]
        }
        set reach [expr {10 * $pitch}]
        for {set gx [expr {($bx1 - $reach) / $pitch}]} {!$near && $gx <= ($bx2 + $reach) / $pitch} {incr gx} {
          for {set gy [expr {($by1 - $reach) / $pitch}]} {$gy <= ($by2 + $reach) / $pitch} {incr gy} {
            if {[dict exists $buckets $gx,$gy]} { set near 1; break }
          }
        }
      }
    }
    if {$near} {
      foreach shape [held_wire_boxes $wire [$net getName]] {
        lassign $shape name x1 y1 x2 y2
        if {$areas ne "all"} {
          set inside 0
          for {set gx [expr {$x1 / $pitch}]} {!$inside && $gx <= $x2 / $pitch} {incr gx} {
            for {set gy [expr {$y1 / $pitch}]} {$gy <= $y2 / $pitch} {incr gy} {
              if {![dict exists $buckets $gx,$gy]} continue
              foreach area [dict get $buckets $gx,$gy] {
                lassign $area ax1 ay1 ax2 ay2
                if {$x1 < $ax2 && $ax1 < $x2 && $y1 < $ay2 && $ay1 < $y2} { set inside 1; break }
              }
              if {$inside} break
            }
          }
          if {!$inside} continue
        }
        if {![dict exists $layers $name]} { dict set layers $name [$tech findLayer $name] }
        lappend obstructions [odb::dbObstruction_create $block [dict get $layers $name] $x1 $y1 $x2 $y2]
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend records [list $net $wire $guides [wire_signature $wire]]
  }
  return [list $records $obstructions]
}

# gives the held wires back to their nets, with their global routes, and removes the obstructions; stops when a
# held net was given a wire meanwhile or a wire's entries changed while it was held
proc release_wires {records obstructions} {
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  set changed {}
  foreach record $records {
    lassign $record net wire guides signature
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { error "held net [$net getName] was given a wire by the router" }
    if {[wire_signature $wire] ne $signature} { lappend changed [$net getName] }
    $wire attach $net
    set tech [[$net getBlock] getTech]
    # a net lists its guides newest first, so they are made again from the last
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set copy [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
    }
  }
  if {[llength $changed]} { error "[llength $changed] held wires changed while held: [lrange $changed 0 9]" }
}
