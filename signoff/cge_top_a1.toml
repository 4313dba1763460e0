include = "signoff/cge_top.limits.toml"
design = "designs/cge_top_a1.json"

[files]
synth = "build/flow/cge_top_a1/synth.v"
odb = "build/flow/cge_top_a1/final.odb"
gds = "build/flow/cge_top_a1/final.gds"

# A1 ON THE ROUTED A0 DATABASE

# A1 is built from spare cells by a metal-only change, so every base layer,
# every instance's master and place, the pins and the outline stay as in A0.
[frozen]
start = "build/flow/cge_top/final.odb"
keep = ["base_layers", "placement", "pins", "outline"]
layers = ["M1"]
# Sign-off counts the new V1 vias onto the changed pins as M1 changes and
# names them by net. The list holds the ECO's own nets, the used spares' tie
# nets, the A0 nets that the patch joins (its inputs, the STATUS answer,
# the flop's clock leaf and scan neighbour) and the A0 nets that later
# rounds of the patch route routed again. Those A0 names come from
# synthesis, repair and the clock tree, and a new layout of the A0 top
# renames them: make a1-frozen-nets lists them. The names below are those
# of route-17's top.
except = ["a1_*", "spare_g*_tie_*", "_00606_", "_00629_", "_00635_", "_00636_",
  "_00637_", "_00638_", "_00639_", "_00985_", "_02448_", "_02910_", "_03227_",
  "_05040_", "_05159_", "_05825_", "_05837_", "_05923_", "_06019_", "_06055_",
  "_06232_", "_06233_", "_06251_", "_06276_", "_06351_", "_06353_", "_06415_",
  "_06448_", "_06450_", "_06453_", "_06456_", "_06460_", "_11444_",
  "clknet_leaf_51_core_clk_regs", "net10244", "net5590", "net6075", "net6136",
  "net6143", "net6207", "net6284", "net6887", "net7271", "net7516", "net8093",
  "net8214", "u_config.answer_entry_q[1]",
  "u_outgoing.g_credit_buffer[3].u_buffer.macro_data[32]"]
reason = "A1 is a metal-only respin built from the spare groups placed in A0. The nets listed gain or lose pins in the ECO, or were routed again where they met those that do, and are rerouted, reaching their M1 pins by new V1 vias whose M1 lies inside the pins (eco/a1_vias.tcl); the layer comparison finds M1 equal"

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
lef = "build/flow/cge_slice_a1/cge_slice.lef"
gds = "build/flow/cge_slice_a1/final.gds"
lib = { slow = "build/flow/cge_slice_a1/cge_slice_slow.lib", typical = "build/flow/cge_slice_a1/cge_slice_typical.lib", fast = "build/flow/cge_slice_a1/cge_slice_fast.lib" }

# UNUSED BITS

[[allow]]
what = "unread_input"
names = ["fab_hdr_data[43]", "fab_hdr_data[44]", "fab_hdr_data[45]", "fab_hdr_data[46]", "fab_hdr_data[47]", "fab_hdr_data[91]", "fab_hdr_data[92]", "fab_hdr_data[93]", "fab_hdr_data[94]", "fab_hdr_data[95]", "fab_hdr_data[139]", "fab_hdr_data[140]", "fab_hdr_data[141]", "fab_hdr_data[142]", "fab_hdr_data[143]", "fab_hdr_data[187]", "fab_hdr_data[188]", "fab_hdr_data[189]", "fab_hdr_data[190]", "fab_hdr_data[191]"]
reason = "bits 47:43 of each header lane are reserved and the tap registers only the source device, port group and stamp"

[[allow]]
what = "unread_input"
names = ["fab_cin_data[288]", "fab_cin_data[289]", "fab_cin_data[290]", "fab_cin_data[291]", "fab_cin_data[292]", "fab_cin_data[293]", "fab_cin_data[294]", "fab_cin_data[295]", "fab_cin_data[312]", "fab_cin_data[313]", "fab_cin_data[314]", "fab_cin_data[315]", "fab_cin_data[321]"]
reason = "reserved bits of the incoming beat (321, and 315:312 and 295:288 in the configuration field), which the engine ignores"

[[allow]]
what = "constant_output"
names = ["fab_cout_data[321]"]
reason = "reserved bit of the outgoing beat, sent as 0"

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice0/scan_in[0]" = 0, "u_slice0/scan_in[1]" = 0, "u_slice0/scan_in[2]" = 0, "u_slice0/scan_in[3]" = 0, "u_slice1/scan_in[0]" = 0, "u_slice1/scan_in[1]" = 0, "u_slice1/scan_in[2]" = 0, "u_slice1/scan_in[3]" = 0, "u_slice2/scan_in[0]" = 0, "u_slice2/scan_in[1]" = 0, "u_slice2/scan_in[2]" = 0, "u_slice2/scan_in[3]" = 0, "u_slice3/scan_in[0]" = 0, "u_slice3/scan_in[1]" = 0, "u_slice3/scan_in[2]" = 0, "u_slice3/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, while the RTL leaves scan_in unused and ties scan_out low. The RTL ties the slices' scan_in pins low, and the layout drives them from the top's chains; with scan_en low a slice ignores them, so they are held at the RTL's 0 for the comparison"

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

# Sign-off searches only the functional mode for crossings, since shift only
# shifts the chains. The reset bypass under scan_mode therefore has no entry,
# and a shift-mode entry for it matched nothing (route-04).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tod_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a cge_reset_sync in its own domain"
