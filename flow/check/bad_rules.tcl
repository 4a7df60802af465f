# a copy of a routed database with one offender for each rule, under names that the self-test looks for
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc add_segment {net layer x1 y1 x2 y2} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

# M3 on the net from clk_core to the root of its tree, 10 um from its pins
set net [[$block findBTerm clk_core] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
    error "clk_core reaches [[$iterm getInst] getName] directly, so the database has no clock tree"
  }
}
set boxes {}
foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
}
set core [$block getCoreArea]
set spot {}
foreach fx {0.25 0.75 0.5} {
  foreach fy {0.25 0.75 0.5} {
    set x [expr {int([$core xMin] + $fx * [$core dx])}]
    set y [expr {int([$core yMin] + $fy * [$core dy])}]
    set clear 1
    foreach box $boxes {
      if {$x > [$box xMin] - 10 * $dbu && $x < [$box xMax] + 10 * $dbu && $y > [$box yMin] - 20 * $dbu && $y < [$box yMax] + 10 * $dbu} { set clear 0 }
    }
    if {$clear && ![llength $spot]} { set spot [list $x $y] }
  }
}
if {![llength $spot]} { error "no spot 10 um clear of the clk_core net's pins" }
lassign $spot x y
add_segment $net [$tech findLayer M3] $x $y $x [expr {$y + 10 * $dbu}]
$net rename selftest_clock_net
puts "clock net: M3 at ([expr {$x / double($dbu)}] [expr {$y / double($dbu)}])"

# a small inverter, never part of the clock tree, moved against the right edge of a scan flop
set flop NULL
set spare NULL
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$flop eq "NULL" && [string match SDF* $name]} { set flop $inst }
  if {$spare eq "NULL" && [string match INVx1_* $name] && [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} { set spare $inst }
}
if {$flop eq "NULL" || $spare eq "NULL"} { error "no scan flop or no inverter to move" }
set box [$flop getBBox]
$spare setOrient [$flop getOrient]
$spare setLocation [$box xMax] [$box yMin]
$spare setPlacementStatus PLACED
$spare rename selftest_padding_cell
puts "padding: [$spare getName] against [$flop getName]"

# a new net with 5 um of M6 on a reserved track near the middle of the die
set m6 [$tech findLayer M6]
set tracks [[$block findTrackGrid $m6] getGridY]
set track [lindex $tracks [expr {5 * ([llength $tracks] / 10)}]]
set x [expr {[$core xMin] + [$core dx] / 2}]
add_segment [odb::dbNet_create $block selftest_reserved_net] $m6 $x $track [expr {$x + 5 * $dbu}] $track
puts "reserved track: M6 at y [expr {$track / double($dbu)}]"

write_db $::env(BAD_DB)
