source [file join [file dirname [info script]] common.tcl]

read_db $build/pdn.odb
load_timing
puts "padding on [apply_padding] masters"

global_placement -timing_driven -timing_driven_net_reweight_overflow {40} -density $place_density

stage_done global_place
