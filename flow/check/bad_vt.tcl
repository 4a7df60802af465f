# a copy of a database with LVT cells swapped to their SLVT twins until SLVT is 40% of cells
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} { incr slvt }
}

set target [expr {int(ceil(0.40 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $target} break
  set name [[$inst getMaster] getName]
  if {![string match *_L $name]} continue
  set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr slvt }
}
if {$slvt < $target} { error "only $slvt of $target SLVT cells after the swap" }
puts "swapped to $slvt SLVT cells of [llength $cells]"
write_db $::env(BAD_DB)
