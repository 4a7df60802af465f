source [file join [file dirname [info script]] common.tcl]
source $flow_dir/route_checks.tcl
source $flow_dir/trunk_route.tcl

# Holding and giving back wires (hold_wires and release_wires in flow/trunk_route.tcl) on the routed database,
# in memory only: the trunk nets' wires must come back entry for entry with their global routes, every held
# shape must stand as an obstruction meanwhile, and two planted faults must stop release_wires: a held net that
# is given a wire while held, and held wires swapped between two nets. Each case reads a database of its own.
set failures {}
proc fresh {} {
  set block [[[odb::read_db [odb::dbDatabase_create] $::build/detail_route.odb] getChip] getBlock]
  lassign [clock_nets $block {clk_core clk_fabric}] trunk leaves
  set nets {}
  foreach net $trunk { if {[$net getWire] ne "NULL"} { lappend nets $net } }
  if {[llength $nets] < 2} { error "fewer than two routed trunk nets to hold" }
  return [list $block $nets]
}
proc state {nets} {
  set lines {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]
    }
    set wire [$net getWire]
    lappend lines [list [$net getName] [$net isSpecial] [expr {$wire eq "NULL" ? "none" : [wire_signature $wire]}] \
      [llength [$net getGuides]] [zlib crc32 [join $guides ,]]]
  }
  return $lines
}

# a clean hold and release
lassign [fresh] block nets
set before [state $nets]
set obstructions_before [llength [$block getObstructions]]
lassign [hold_wires $block $nets all] records obstructions
set boxes 0
set patches 0
foreach record $records {
  lassign $record net wire
  if {[$net getWire] ne "NULL" || ![$net isSpecial] || [llength [$net getGuides]]} {
    lappend failures "held net [$net getName] still has its wire or guides, or is not special"
  }
  incr boxes [llength [held_wire_boxes $wire [$net getName]]]
  for {set i 0} {$i < [$wire length]} {incr i} { if {([$wire getOpcode $i] & 31) == 14} { incr patches } }
}
if {$boxes != [llength $obstructions] || [llength [$block getObstructions]] != $obstructions_before + $boxes} {
  lappend failures "[llength $obstructions] obstructions for $boxes wire boxes"
}
release_wires $records $obstructions
if {[state $nets] ne $before} {
  lappend failures "the trunk's wires or global routes differ after the release"
} else {
  puts "ok: [llength $nets] trunk nets held as [llength $obstructions] obstructions ($patches patches among them) and given back unchanged"
}
if {[llength [$block getObstructions]] != $obstructions_before} { lappend failures "obstructions left after the release" }

# planted fault: a held net given a wire
lassign [fresh] block nets
lassign [hold_wires $block $nets all] records obstructions
lassign [lindex $records 0] net wire
$wire attach $net
if {[catch {release_wires $records $obstructions} message] && [string match "*was given a wire*" $message]} {
  puts "ok: a held net given a wire is refused ($message)"
} else {
  lappend failures "a held net given a wire was not refused: $message"
}

# planted fault: two held wires swapped
lassign [fresh] block nets
lassign [hold_wires $block $nets all] records obstructions
set first [lindex $records 0]
set second [lindex $records 1]
lset records 0 1 [lindex $second 1]
lset records 1 1 [lindex $first 1]
if {[catch {release_wires $records $obstructions} message] && [string match "*changed while held*" $message]} {
  puts "ok: swapped held wires are refused ($message)"
} else {
  lappend failures "swapped held wires were not refused: $message"
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  error "route hold self-test: [llength $failures] failures"
}
puts "route hold self-test: pass"
