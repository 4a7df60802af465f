# one corner of a check session (flow/check/clock_check.tcl, flow/check/scan_enable_check.tcl): the corner's Liberty
# and the parasitics of the database. The calling script defines item, examples and finish, and sets block,
# corner, lib_dir and db_path.

proc read_corner_liberty {} {
  global block corner lib_dir macros platform
  # cell Liberty of this corner from the flow's run-time copies, beside the slow ones or in a folder of the
  # corner's name; the SRAM macros have one view for every corner
  set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib $lib_dir/$corner/asap7sc7p5t_*_${corner}_nldm_*.lib]]
  item liberty [expr {[llength $libraries] > 0}] "[llength $libraries] cell libraries for $corner in $lib_dir"
  if {![llength $libraries]} {
    finish
  }
  foreach path $libraries { read_liberty $path }
  foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }

  set unmapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set name [$master getName]
    if {$name ni $unmapped && ![llength [get_lib_cells -quiet */$name]]} { lappend unmapped $name }
  }
  item liberty_cells [expr {![llength $unmapped]}] "[llength $unmapped] masters in use without a $corner Liberty cell[examples $unmapped]"
  return $libraries
}

# parasitics from the most complete routing that the database holds, the extraction written under the tag's name
proc read_check_parasitics {tag} {
  global block corner db_path platform reports
  # clock nets above the leaves route on M5 to M7, so an estimate takes M5 for every clock wire
  set_wire_rc -clock -layer M5

  set routed 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { set routed 1 }
    if {[llength [$net getGuides]]} { set guided 1 }
    if {$routed} break
  }
  if {$routed} {
    # timing reads extracted parasitics only through SPEF; without the round trip it took pin loads alone
    # and gave 84 ps of insertion for the 230 um clk_fabric tree, against 200 to 250 ps from sign-off
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $reports/[file rootname [file tail $db_path]]_${tag}_$corner.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires"
  } elseif {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  return $parasitics
}
