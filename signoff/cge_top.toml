include = "signoff/cge_top.limits.toml"
design = "designs/cge_top.json"

[files]
synth = "build/flow/cge_top/synth.v"
odb = "build/flow/cge_top/final.odb"
gds = "build/flow/cge_top/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["flow/sdc/cge_top.sdc"]
vars = { SCAN_HOLD = "0" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/cge_top.sdc"]
vars = { SCAN_HOLD = "1" }

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "cge_slice"
lef = "build/flow/cge_slice/cge_slice.lef"
gds = "build/flow/cge_slice/final.gds"
lib = { slow = "build/flow/cge_slice/cge_slice_slow.lib", typical = "build/flow/cge_slice/cge_slice_typical.lib", fast = "build/flow/cge_slice/cge_slice_fast.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, while the RTL leaves scan_in unused and scan_out tied low"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_time.u_tod.req"]
reason = "handshake request from tod_clk, taken by a two-flop cge_sync on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_time.ack_q"]
reason = "handshake acknowledge from core_clk, taken by a two-flop cge_sync on tod_clk"

[[crossing]]
scheme = "qualified"
from = ["u_time.u_tod.held_time"]
gated_by = ["u_time.u_req_sync.*"]
reason = "held ToD sample, which changes only while req and ack are both low and is loaded on core_clk behind the synchronized req"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tod_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a cge_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tod_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets straight to the registers and holds them still while it shifts"
