# a copy of a clock-tree database with one clk_fabric flop taken off its leaf buffer and put on the port's net
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set port [$block findBTerm clk_fabric]
set port_net [$port getNet]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# the flop below the tree nearest the port, so that the short new wire hardly loads the root
set nets [list $port_net]
set seen {}
set flop NULL
set nearest 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    } elseif {[string match SDF* $master] && $net ne $port_net} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$flop eq "NULL" || $distance < $nearest} {
        set flop $inst
        set nearest $distance
      }
    }
  }
}
if {$flop eq "NULL"} { error "no clk_fabric flop below a tree buffer, so the database has no clock tree" }

set clock_pin [$flop findITerm CLK]
puts "[$flop getName] moved from [[$clock_pin getNet] getName] to [$port_net getName], [expr {$nearest / double([$block getDbUnitsPerMicron])}] um from the port"
$clock_pin disconnect
$clock_pin connect $port_net
$flop rename selftest_early_flop
write_db $::env(BAD_DB)
