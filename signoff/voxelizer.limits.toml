kind = "block"
kit = "asap7"
cells = 96000                     # ceiling: twice the planned 48,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                  # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram7_64x256 = 6.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]                   # drivers and loads for every port, both modes
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]                   # ingress, north edge, dispatcher adjacent
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]                   # output stream, south edge, checker across the tile
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]                   # pass-through on clk_fabric
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]                   # scan ports in functional mode
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]                   # every port at the tester's shift clock
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[goal]]                          # sustained workload, as a share of LANES/8 expansions a cycle
figure = "bench_node_rate_pct"
min = 60

[[goal]]                          # outline fixed at RTL freeze: frozen cells with scan and the ten macros at 52%
figure = "die_area_um2"
min = 35800
max = 35900
