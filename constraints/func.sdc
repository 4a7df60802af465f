set core_period 909
set fabric_period 1000
set scan_share 0.4

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ingress on clk_core
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 365 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 365 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# egress on clk_core
set_input_delay {*}$core -max 455 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 455 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*]}]

# scan chains 0 to 13 and the scan enable on clk_core
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# map pass-through on clk_fabric
set fabric [at_mean_arrival clk_fabric]
set_input_delay {*}$fabric -max 450 [get_ports {map_in[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {map_in[*]}]
set_output_delay {*}$fabric -max 450 [get_ports {map_out[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {map_out[*]}]

# scan chains 14 and 15 on clk_fabric, which the scan enable also reaches
set_input_delay {*}$fabric -max [expr {$scan_share * $fabric_period}] [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$fabric -max [expr {$scan_share * $fabric_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$fabric -max [expr {$scan_share * $fabric_period}] [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[14] scan_out[15]}]
