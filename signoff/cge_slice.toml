include = "signoff/cge_slice.limits.toml"
design = "designs/cge_slice.json"

[files]
synth = "build/flow/cge_slice/synth.v"
odb = "build/flow/cge_slice/final.odb"
gds = "build/flow/cge_slice/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["flow/sdc/cge_slice.sdc"]
vars = { SCAN_HOLD = "0" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/cge_slice.sdc"]
vars = { SCAN_HOLD = "1" }

# PORT BUDGETS

# The top's share of a cycle on every port, derived in flow/sdc/cge_slice.sdc.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The slice is tested inside the top's bench, whose RTL holds the register files.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, while the RTL leaves scan_in unused and scan_out tied low"
