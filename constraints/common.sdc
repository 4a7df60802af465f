# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have only a typical view, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl

# rst_core_n is asynchronous and meets only its two-flop synchronizer: it enters on its clock without budget,
# the wire is bounded and there is no hold
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_false_path -hold -from [get_ports rst_core_n]

# rst_fabric_n likewise, on the fabric clock
set_input_delay 0 -clock clk_fabric [get_ports rst_fabric_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_fabric_n] $fabric_period
set_false_path -hold -from [get_ports rst_fabric_n]
