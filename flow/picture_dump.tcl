# instance boxes by unit, for flow/picture.py: openroad -exit picture_dump.tcl with PICTURE_DB and PICTURE_BOXES set
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[regexp {u_lanes\.g_lane\\?\[(\d+)} $name -> lane]} {
    set unit lane$lane
  } elseif {[regexp {^u_traversal\.} $name]} {
    set unit spine
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> top]} {
    set unit $top
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
