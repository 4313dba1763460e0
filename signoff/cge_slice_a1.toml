include = "signoff/cge_slice.limits.toml"
design = "designs/cge_slice_a1.json"

[files]
synth = "build/flow/cge_slice_a1/synth.v"
odb = "build/flow/cge_slice_a1/final.odb"
gds = "build/flow/cge_slice_a1/final.gds"

# A1 ON THE ROUTED A0 DATABASE

# A1 is built from spare cells by a metal-only change, so every base layer,
# every instance's master and place, the pins and the outline stay as in A0.
[frozen]
start = "build/flow/cge_slice/final.odb"
keep = ["base_layers", "placement", "pins", "outline"]
layers = ["M1"]
# Sign-off counts the new V1 vias onto the changed pins as M1 changes and
# names them by net. Those nets are the ECO's own (a1_*), the tie nets that
# the used spares leave, and the gradient register inputs and the stale flag
# that the patch reads or drives. A name of a spare cell matches no change.
except = ["a1_*", "spare_g*_tie_*", "u_gradient.round_value_q*", "u_gradient.round_stale_q"]
reason = "A1 is a metal-only respin built from the spare groups placed in A0. The nets listed gain or lose pins in the ECO and are rerouted, reaching their M1 pins by new V1 vias whose M1 lies inside the pins (eco/a1_vias.tcl); the layer comparison finds M1 equal"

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

# CONFIGURATION BUS

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the slice's registers are 16 bits wide on the top's 32-bit configuration bus, so the upper read bits are tied low"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the slice's registers are 16 bits wide on the top's 32-bit configuration bus, so the upper write bits are not stored"

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, while the RTL leaves scan_in unused and scan_out tied low"
