set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reserved {M6 5 M7 3}
set supply_layers {M8 M9}

set digits [expr {int(ceil(log10($dbu)))}]
proc lef_microns {value} {
  set text [format %.${::digits}f [expr {$value / double($::dbu)}]]
  if {$::digits} { set text [string trimright [string trimright $text 0] .] }
  return $text
}

proc lef_rect {x1 y1 x2 y2} {
  return "        RECT  [lef_microns $x1] [lef_microns $y1] [lef_microns $x2] [lef_microns $y2] ;"
}

# spans kept open on each reserved track, counted as the floorplan counts them: the wire and the
# layer's minimum spacing on both sides. The rules check holds the block's own shapes out of them.
set open_spans {}
foreach {name step} $reserved {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "no $name track grid" }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  if {![llength $tracks]} { error "no $name tracks" }
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set spans {}
  set index 0
  foreach position $tracks {
    if {$index % $step == 0} { lappend spans [list [expr {$position - $reach}] [expr {$position + $reach}]] }
    incr index
  }
  dict set open_spans $name $spans
}

# the tool's bloated abstract gives the header, the signal pins and the obstructions of M1 to M5
set bloated $views/$top.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set file [open $bloated]
set lines [split [string trimright [read $file] \n] \n]
close $file
file delete $bloated

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { dict set supplies [$net getName] $net }
}
if {![dict size $supplies]} { error "no supply nets in $top" }

set kept {}
set tool_obstructions {}
set skip ""
set in_obstructions 0
set layer ""
foreach line $lines {
  if {$skip ne ""} {
    if {$line eq "  END $skip"} { set skip "" }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $supplies $pin]} {
    set skip $pin
    continue
  }
  if {$line eq "  OBS"} {
    set in_obstructions 1
    continue
  }
  if {$in_obstructions} {
    if {$line eq "  END"} {
      set in_obstructions 0
    } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
      dict set tool_obstructions $layer {}
    } elseif {[regexp {^\s+RECT } $line]} {
      dict lappend tool_obstructions $layer $line
    } else {
      error "unexpected line in the tool's obstructions: $line"
    }
    continue
  }
  if {$line eq "END $top"} break
  lappend kept $line
}
if {[lindex $lines end] ne "END LIBRARY" || $line ne "END $top"} { error "the tool's abstract of $top ends unexpectedly" }

# supply pins, the grid's straps on its top layers
foreach {name net} $supplies {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} { dict lappend shapes $layer [lef_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  if {[dict size $shapes] != [llength $supply_layers]} { error "$name has straps on [dict keys $shapes], not on each of $supply_layers" }
  lappend kept "  PIN $name" "    DIRECTION INOUT ;" "    USE [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}] ;" "    PORT"
  foreach layer $supply_layers {
    lappend kept "      LAYER $layer ;" {*}[dict get $shapes $layer]
  }
  lappend kept "    END" "  END $name"
}

# obstructions: the tool's cover for the lower layers, none on the supply layers, whose straps are all
# pins, and the reserved layers' cover cut at every reserved track
lappend kept "  OBS"
dict for {layer rects} $tool_obstructions {
  if {$layer in $supply_layers || [dict exists $open_spans $layer]} continue
  lappend kept "    LAYER $layer ;" {*}$rects
}

# the cover between two reserved tracks is wider than the spacing table's first row, and the chip router
# would hold a wire on the track to the wide spacing. DESIGNRULEWIDTH gives the cover the width of the
# block's own wires beside the track, which keep only the minimum spacing from it.
foreach {name step} $reserved {
  set layer [$tech findLayer $name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set low [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  lappend kept "    LAYER $name DESIGNRULEWIDTH [lef_microns [$layer getWidth]] ;"
  set start $low
  foreach span [concat [dict get $open_spans $name] [list [list $high $high]]] {
    lassign $span open_low open_high
    set end [expr {min($open_low, $high)}]
    if {$end > $start} {
      if {$horizontal} {
        lappend kept [lef_rect [$die xMin] $start [$die xMax] $end]
      } else {
        lappend kept [lef_rect $start [$die yMin] $end [$die yMax]]
      }
    }
    set start [expr {max($start, $open_high)}]
  }
}
lappend kept "  END" "END $top" "END LIBRARY"

set file [open $views/$top.lef.part w]
puts $file [join $kept \n]
close $file
file rename -force $views/$top.lef.part $views/$top.lef
