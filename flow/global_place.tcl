source [file join [file dirname [info script]] common.tcl]

read_db $build/pdn.odb
load_timing
puts "padding on [apply_padding] masters"

# the timing-driven placer runs a full repair_design at each reweighting, fourteen minutes at 81,000 cells;
# with every net dont_touch it keeps the slack-driven net weights, and repair follows in detailed placement
set_dont_touch [get_nets *]
global_placement -timing_driven -timing_driven_net_reweight_overflow {40} -density $place_density
unset_dont_touch [get_nets *]

stage_done global_place
