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
  exit
}

# layout views: abstract, GDS, netlist, parasitics and constraints
write_abstract_lef -bloat_occupied_layers $views/$top.lef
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
write_sdc -no_timestamp $views/$top.sdc
