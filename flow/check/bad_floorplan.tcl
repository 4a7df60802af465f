# a copy of a placed database with one macro turned by 90 degrees, for the check's own failure test
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
write_db $::env(BAD_DB)
