source [file join [file dirname [info script]] backend.tcl]

set views $build/views
file mkdir $views
read_db $build/final.odb
set block [ord::get_db_block]

# timing view, one session a corner: with several corners loaded the fast view takes slow delays
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  if {$corner ni $corners} { error "VIEW_CORNER must be one of $corners" }
  foreach path [corner_libraries $corner] { read_liberty $path }
  foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }
  set_wire_models
  read_spef $views/$top.spef

  # the ports stay undriven, since write_timing_model counts a clock port's driving cell into every arc
  rename ::set_driving_cell ::kept_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_built_constraints
  rename ::set_driving_cell {}
  rename ::kept_set_driving_cell ::set_driving_cell

  # the model carries the tree's latency, not the source's
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

  # insertion delay of each clock as the model sees it, late arrival of the rising edge at each sink
  set ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
  set clocks_file [open $views/${top}_${corner}_clocks.txt w]
  puts $clocks_file "clock insertion delay at $corner, propagated through the routed tree, in ps"
  puts $clocks_file [format "%-12s %6s %8s %8s" clock sinks mean max]
  foreach name [lsort [lmap clock [all_clocks] { get_property $clock name }]] {
    set clock [get_clocks $name]
    set edge [expr {[lindex [$clock waveform] 0] * 1e12}]
    set delays {}
    foreach pin [clock_sink_pins [list $name]] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival * $ps) > 1e6} { error "no clock arrival at [get_full_name $pin]" }
      lappend delays [expr {$arrival * $ps - $edge}]
    }
    if {![llength $delays]} { error "clock $name reaches no register" }
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$delays]] / [llength $delays]}]
    puts $clocks_file [format "%-12s %6d %8.1f %8.1f" $name [llength $delays] $mean [tcl::mathfunc::max {*}$delays]]
  }
  close $clocks_file
  exit
}

# shift-mode constraints in a session of their own, on the layout session's parasitics
if {[info exists ::env(VIEW_MODE)]} {
  if {$::env(VIEW_MODE) ne "shift"} { error "VIEW_MODE must be shift" }
  foreach path [corner_libraries SS] { read_liberty $path }
  foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }
  set_wire_models
  read_spef $views/$top.spef
  set ::clock_tree_built 1
  read_constraints $flow_dir/../constraints/shift.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${top}_shift.sdc
  exit
}

# layout views: abstract, GDS, netlist, parasitics and functional constraints
source $flow_dir/abstract.tcl
file copy -force $build/final.gds $views/$top.gds

foreach path [corner_libraries SS] { read_liberty $path }
foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }
write_verilog -remove_cells [physical_only_masters] $views/$top.v
set_wire_models
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$top.spef
read_spef $views/$top.spef
read_built_constraints
write_sdc -no_timestamp $views/${top}_func.sdc

# the abstract must read back as a block with every port of the database
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || ![$master isBlock]} { error "$views/$top.lef reads back without a block $top" }
set missing {}
foreach bterm [$block getBTerms] {
  if {[$master findMTerm [$bterm getName]] eq "NULL"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "[llength $missing] ports missing from $views/$top.lef, such as [lrange $missing 0 3]" }
