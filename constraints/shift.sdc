set core_period 10000
set fabric_period 10000
set scan_share 0.4

# clk_core at the tester's shift rate
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric at the tester's shift rate
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# the scan enable is timed here as a port on both clocks (below), with no case analysis: a constant would leave
# its paths to the scan flops, the clock gates' test enables and the SRAM enable gates untimed

source [file join [file dirname [info script]] common.sdc]

# every clk_core port at the tester's budget
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {in_valid in_data[*] out_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# every clk_fabric port at the tester's budget, the scan enable on both clocks
set fabric [at_mean_arrival clk_fabric]
set fabric_inputs [get_ports {map_in[*] scan_in[14] scan_in[15]}]
set fabric_outputs [get_ports {map_out[*] scan_out[14] scan_out[15]}]
set_input_delay {*}$fabric -max [expr {$scan_share * $fabric_period}] $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_input_delay {*}$fabric -max [expr {$scan_share * $fabric_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$fabric -max [expr {$scan_share * $fabric_period}] $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
