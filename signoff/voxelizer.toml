include = "signoff/voxelizer.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[allow]]
what = "constant_output"
names = ["out_data[32]", "out_data[33]", "out_data[34]", "out_data[35]", "out_data[36]", "out_data[37]",
         "out_data[38]", "out_data[39]", "out_data[56]", "out_data[57]", "out_data[58]", "out_data[59]",
         "out_data[60]"]
reason = "output beat bits 60:56 and 39:32 are 0 in every beat format of the interface specification (output stream)"

[[allow]]
what = "unread_input"
names = ["in_data[120]", "in_data[121]"]
reason = "input beat bits 121:120 are reserved in every packet format of the interface specification (input stream) and are ignored"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func", "shift"]
reason = "each reset pin is asynchronous and reaches only its own domain's two-flop synchronizer; shift mode holds scan_en at no constant, so the synchronizers' first stages take the pins there too"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis, and the RTL ties scan_out low"

[power]
workload = "test=workload"

[[mutants.keep]]
module = "clock_gate"
reason = "a latch-based clock gate must be simulated as written, since a latch rewritten as a combinational block races the gated clock in Verilator"
