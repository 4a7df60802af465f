# a copy of a clock-tree database with one stack bank's write clock fed through a chain of delay cells from its
# own clock net, so that it is the latest sink of clk_core by far; the bank is renamed selftest_late_bank
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set chain_length 16
set delay_cell HB4xp67_ASAP7_75t_L

set bank NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set bank $inst
    break
  }
}
if {$bank eq "NULL"} { error "no stack bank (fakeregfile_128x64) in $::env(CHECK_DB)" }
set wclk [$bank findITerm wclk]
if {$wclk eq "NULL" || [$wclk getNet] eq "NULL"} { error "stack bank [$bank getName] has no connected wclk" }
set master [[ord::get_db] findMaster $delay_cell]
if {$master eq "NULL"} { error "no master $delay_cell" }

lassign [$wclk getAvgXY] ok x y
if {!$ok} {
  set box [$bank getBBox]
  set x [$box xMin]
  set y [$box yMin]
}
set net [$wclk getNet]
puts "[$bank getName]/wclk taken from [$net getName] through $chain_length $delay_cell cells"
$wclk disconnect
for {set k 0} {$k < $chain_length} {incr k} {
  set cell [odb::dbInst_create $block $master selftest_wclk_delay_$k]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block selftest_wclk_net_$k]
  [$cell findITerm Y] connect $net
}
$wclk connect $net
$bank rename selftest_late_bank
write_db $::env(BAD_DB)
