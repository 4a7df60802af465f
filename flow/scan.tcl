source [file join [file dirname [info script]] common.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_libraries
read_verilog $build/synth_yosys.v
link_design $top

set block [ord::get_db_block]
set report [open $reports/scan.txt w]

# SLVT share, trimmed from the cells with the most slack
set slvt {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} { lappend slvt $inst }
}
set slvt_limit $::env(FLOW_SLVT_SHARE)
set excess [expr {[llength $slvt] - int(floor($slvt_limit * $cells))}]
puts $report [format "slvt cells %d of %d (%.1f%%), limit %.0f%%" [llength $slvt] $cells \
  [expr {100.0 * [llength $slvt] / $cells}] [expr {100 * $slvt_limit}]]
if {$excess > 0} {
  read_constraints $flow_dir/../constraints/func.sdc
  set ranked {}
  foreach inst $slvt {
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin]} continue
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} { set slack $pin_slack }
    }
    lappend ranked [list $slack $inst]
  }
  set swapped 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    set name [regsub {_SL$} [[$inst getMaster] getName] _L]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || ![$inst swapMaster $master]} { error "no LVT twin for [$inst getName]" }
    incr swapped
  }
  puts $report "swapped $swapped slvt cells to lvt"
}

# scan twins; SDFH has only QN like the flops it replaces, so the chains invert
set scan_enable [[$block findBTerm scan_en] getNet]
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $master_name]} continue
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master_name -> kind flavor] || ![dict exists $twins $kind]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [[ord::get_db] findMaster [dict get $twins $kind]_ASAP7_75t_$flavor]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped [$twin getName]
}
dict for {name count} $swapped { puts $report "scan flops $name $count" }
puts $report "scan flops total [tcl::mathop::+ {*}[dict values $swapped]]"
close $report

stage_done scan
