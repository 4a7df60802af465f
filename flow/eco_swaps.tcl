source [file join [file dirname [info script]] backend.tcl]

# the ECO stage's Vt swaps, chosen on the extracted database and written as a list. The resizer takes the
# wires off every net of a cell that it swaps, so the stage applies the list to a fresh copy (flow/eco.tcl).
read_db $build/eco_route.odb
set block [ord::get_db_block]
load_corners $corners
set_wire_models
bar_cells
foreach corner $corners { read_spef -corner $corner $build/eco_route.spef }
read_built_constraints

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# the global router must be open while cells change, or its database callback crashes on the first swap
set_route_layers
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -max_iterations 300 -verbose

set file [open $build/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "Vt swaps added cell $name" }
  if {[dict get $before $name] ne [[$inst getMaster] getName]} { puts $file [list $name [dict get $before $name] [[$inst getMaster] getName]] }
}
close $file
