# a copy of a database with one pin of the first instance of a master moved to a net of its own with no driver,
# and that instance renamed, for the failure tests of the clock and scan-enable checks
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set master_name $::env(CUT_MASTER)
set pin_name $::env(CUT_PIN)

set target NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master_name} {
    set target $inst
    break
  }
}
if {$target eq "NULL"} { error "no instance of $master_name in $::env(CHECK_DB)" }
set iterm [$target findITerm $pin_name]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$target getName] has no connected pin $pin_name" }

puts "[$target getName]/$pin_name taken from [[$iterm getNet] getName] onto a net without a driver"
$iterm disconnect
$iterm connect [odb::dbNet_create $block selftest_cut_net]
$target rename $::env(CUT_NAME)
write_db $::env(BAD_DB)
