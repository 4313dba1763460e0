diff -ruN a/rtl/top/cge_config.sv b/rtl/top/cge_config.sv
--- a/rtl/top/cge_config.sv
+++ b/rtl/top/cge_config.sv
@@ -17,6 +17,7 @@
     input  logic [2:0]       tap_drops,
     input  logic             beat_drop,
     input  logic             response_drop,
+    input  logic             credit_message,
 
     output logic [3:0]       cfg_valid,
     output logic             cfg_write,
@@ -148,6 +149,7 @@
     logic [4:0]  epoch_shift_q;
     logic [23:0] scale_q;
     logic [3:0]  status_q;
+    logic        own_id_seen_q;    // STATUS bit 8
     logic [15:0] tap_drops_q;
     logic [15:0] beat_drops_q;
     logic [15:0] response_drops_q;
@@ -202,20 +204,28 @@
 
     logic [3:0] status_events;
     logic       status_clear;
+    logic       own_id_event;
 
     assign status_events = {config_drop, response_drop, beat_drop, |tap_drops};
     assign status_clear  = top_read && bus_address_q == ADDR_STATUS;
 
-    // A bit that sets in the cycle of the clear stays set
+    // request_device is the registered device field of every incoming beat
+    assign own_id_event = credit_message && request_device == own_device_q;
+
+    // A bit that sets in the cycle of the clear stays set. The reset of
+    // own_id_seen_q is synchronous like the others, so the spare flop that
+    // builds it needs no reset pin, only a gate on its D input.
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             status_q         <= '0;
+            own_id_seen_q    <= 1'b0;
             tap_drops_q      <= '0;
             beat_drops_q     <= '0;
             response_drops_q <= '0;
             config_drops_q   <= '0;
         end else begin
             status_q         <= (status_clear ? 4'd0 : status_q) | status_events;
+            own_id_seen_q    <= (status_clear ? 1'b0 : own_id_seen_q) | own_id_event;
             tap_drops_q      <= saturating_add(tap_drops_q, tap_drops);
             beat_drops_q     <= saturating_add(beat_drops_q, {2'd0, beat_drop});
             response_drops_q <= saturating_add(response_drops_q, {2'd0, response_drop});
@@ -231,7 +241,7 @@
                 ADDR_OWN_DEVICE:     top_answer = {26'd0, own_device_q};
                 ADDR_EPOCH_SHIFT:    top_answer = {27'd0, epoch_shift_q};
                 ADDR_SCALE:          top_answer = {8'd0, scale_q};
-                ADDR_STATUS:         top_answer = {28'd0, status_q};
+                ADDR_STATUS:         top_answer = {23'd0, own_id_seen_q, 4'd0, status_q};
                 ADDR_TAP_DROPS:      top_answer = {16'd0, tap_drops_q};
                 ADDR_BEAT_DROPS:     top_answer = {16'd0, beat_drops_q};
                 ADDR_RESPONSE_DROPS: top_answer = {16'd0, response_drops_q};
diff -ruN a/rtl/top/cge_incoming.sv b/rtl/top/cge_incoming.sv
--- a/rtl/top/cge_incoming.sv
+++ b/rtl/top/cge_incoming.sv
@@ -22,7 +22,8 @@
     output logic [31:0]  request_data,
 
     output logic         beat_drop,
-    output logic         response_drop
+    output logic         response_drop,
+    output logic         credit_message    // any valid beat but a configuration beat
 );
 
     // INPUT REGISTER
@@ -85,6 +86,7 @@
                         || (word_beat && holdoff_q != 2'd0);
     assign response_drop = config_beat && !init_q && response_q;
     assign request_valid = config_beat && !init_q && !response_q;
+    assign credit_message = valid_q && kind_q != 2'd3;
 
     always_ff @(posedge clk) begin
         if (!reset_n)
diff -ruN a/rtl/top/cge_top.sv b/rtl/top/cge_top.sv
--- a/rtl/top/cge_top.sv
+++ b/rtl/top/cge_top.sv
@@ -237,6 +237,7 @@
     logic [31:0]  request_data;
     logic         beat_drop;
     logic         response_drop;
+    logic         credit_message;
 
     cge_incoming u_incoming (
         .clk            (core_clk),
@@ -255,7 +256,8 @@
         .request_address(request_address),
         .request_data   (request_data),
         .beat_drop      (beat_drop),
-        .response_drop  (response_drop)
+        .response_drop  (response_drop),
+        .credit_message (credit_message)
     );
 
     // CONFIGURATION
@@ -284,6 +286,7 @@
         .tap_drops         (tap_drops),
         .beat_drop         (beat_drop),
         .response_drop     (response_drop),
+        .credit_message    (credit_message),
         .cfg_valid         (cfg_valid),
         .cfg_write         (cfg_write),
         .cfg_addr          (cfg_addr),
diff -ruN a/tb/cge_model_pkg.sv b/tb/cge_model_pkg.sv
--- a/tb/cge_model_pkg.sv
+++ b/tb/cge_model_pkg.sv
@@ -69,6 +69,7 @@
   localparam int STATUS_BEAT     = 1;
   localparam int STATUS_RESPONSE = 2;
   localparam int STATUS_REQUEST  = 3;
+  localparam int STATUS_OWN_ID   = 8;
 
   // ARITHMETIC
   function automatic int floor_log2(int value);
@@ -207,7 +208,7 @@
     int unsigned stale_count [4];
     int unsigned range_drops [4];
     int unsigned queue_drops [4];
-    logic [3:0]  status;
+    logic [8:0]  status;
     int          lanes;          // SCALE_LANES, learned from the first LANES read
 
     record_t     record [64][32];
@@ -407,6 +408,12 @@
       status[STATUS_BEAT] = 1'b1;
     endfunction
 
+    // Incoming beat other than a configuration beat, against the own device
+    // ID that the RTL compares in its cycle
+    function void credit_message(logic [5:0] device, logic [5:0] compared);
+      if (device == compared) status[STATUS_OWN_ID] = 1'b1;
+    endfunction
+
     function void response_drop();
       response_drops = add16(response_drops, 1);
       status[STATUS_RESPONSE] = 1'b1;
diff -ruN a/tb/cge_tb.sv b/tb/cge_tb.sv
--- a/tb/cge_tb.sv
+++ b/tb/cge_tb.sv
@@ -247,6 +247,9 @@
   int       responses_checked;
   int       requests_dropped;
   longint   queue_drop_cycles [4][$];
+  logic [5:0] own_old;          // OWN_DEVICE before its last write
+  longint   own_old_until;      // last cycle of beats at the pins that compare own_old
+  bit       own_id_reads [$];   // STATUS bit 8 of each response, in request order
 
   // SCALE UPDATES
   typedef struct {
@@ -356,6 +359,8 @@
     waiting.delete();
     scheduled.delete();
     last_response_slot = -100;
+    own_old_until = -1;
+    own_id_reads.delete();
     scale_expected.delete();
     for (int source = 0; source < device_count; source++) begin
       for (int group = 0; group < group_count; group++) begin
@@ -572,8 +577,11 @@
                             field.address == ADDR_QUEUE_DROPS) ? int'(field.target) - 1 : -1;
     request.drops_low    = (request.drops_slice < 0) ? 0 : queue_drops_until(request.drops_slice, cycle - 32);
 
-    // Writes that apply later
+    // Writes that apply later. Beats at the pins in the cycle after an
+    // OWN_DEVICE write still compare the old value.
     if (own_before != model.own_device) begin
+      own_old = own_before;
+      own_old_until = cycle + 1;
       own_write_cycle.push_back(cycle);
       own_write_value.push_back(model.own_device);
     end
@@ -608,6 +616,8 @@
     logic [255:0] scales;
 
     if (phase == PH_RESET) return;
+    if (beat.kind != KIND_CONFIG && count_drop)
+      model.credit_message(beat.device, (cycle <= own_old_until) ? own_old : model.own_device);
     case (beat.kind)
       KIND_CREDIT: ;
       KIND_WORD, KIND_CREDIT_WORD: begin
@@ -749,6 +759,8 @@
     string name = register_name(int'(request.request.target), int'(request.request.address));
 
     responses_checked++;
+    if (!request.request.write && request.request.target == TARGET_TOP && request.request.address == ADDR_STATUS)
+      own_id_reads.push_back(field.data[STATUS_OWN_ID]);
     if (!request.request.write && request.request.target == 1 && request.request.address == ADDR_QUEUE_DROPS) begin
       queue_read_cycle.push_back(request.cycle);
       queue_read_data.push_back(int'(field.data));
@@ -3013,6 +3025,151 @@
     end
   endtask
 
+  // OWN DEVICE FLAG
+  // STATUS bit 8 sets on a beat other than a configuration beat whose device
+  // field equals OWN_DEVICE. A read at the pins in cycle I clears it in I+2,
+  // where a beat at the pins in I+1 sets it.
+  function automatic void device_beat(logic [1:0] kind, int device);
+    if (kind == KIND_CREDIT) stage_beat(credit_beat(KIND_CREDIT, random_credit(device), '0));
+    else send_word(kind, device, next_sender_word(device));
+  endfunction
+
+  task automatic read_status();
+    if (!stage_config(0, TARGET_TOP, ADDR_STATUS, '0)) fail("STATUS read could not be sent");
+    tick();
+  endtask
+
+  // Bit 8 of the STATUS reads since the last call, as a string of 0 and 1
+  task automatic expect_own_id(string what, string expected);
+    string got = "";
+    wait_responses();
+    foreach (own_id_reads[index]) got = {got, own_id_reads[index] ? "1" : "0"};
+    own_id_reads.delete();
+    if (got != expected) fail($sformatf("%s: STATUS bit 8 reads %s, expected %s", what, got, expected));
+  endtask
+
+  task automatic own_id_checks();
+    int own = 21;
+    own_id_reads.delete();
+
+    read_status();
+    expect_own_id("no own-ID beat since reset", "0");
+    config_write(TARGET_TOP, ADDR_OWN_DEVICE, own);
+    config_settle();
+
+    // Devices one bit away, and configuration beats from the own ID
+    for (int bit_index = 0; bit_index < 6; bit_index++) begin
+      device_beat(2'(bit_index % 3), own ^ (1 << bit_index));
+      idle(4);
+    end
+    stage_beat(config_beat(6'(own), 1'b0, request_field(0, TARGET_TOP, ADDR_ID, '0)));
+    tick();
+    stage_beat(config_beat(6'(own), 1'b1, request_field(0, TARGET_TOP, ADDR_ID, '0)));
+    idle(4);
+    read_status();
+    expect_own_id("other devices and configuration beats", "0");
+
+    // Each kind sets it, and a read clears it
+    for (int kind = 0; kind < 3; kind++) begin
+      device_beat(2'(kind), own);
+      idle(4);
+      read_status();
+      read_status();
+      expect_own_id($sformatf("kind %0d beat from the own ID", kind), "10");
+    end
+
+    // Beats at the pins one cycle before, one after and two after a read in cycle I
+    device_beat(KIND_CREDIT, own);
+    tick();
+    read_status();
+    idle(4);
+    read_status();
+    expect_own_id("beat in I-1", "10");
+    read_status();
+    device_beat(KIND_CREDIT, own);
+    tick();
+    idle(4);
+    read_status();
+    read_status();
+    expect_own_id("beat in I+1, set in the cycle of the clear", "010");
+    device_beat(KIND_CREDIT, own);
+    tick();
+    idle(3);
+    read_status();
+    device_beat(KIND_CREDIT, own);
+    tick();
+    idle(4);
+    read_status();
+    read_status();
+    expect_own_id("flag set, beat in I+1", "110");
+    read_status();
+    tick();
+    device_beat(KIND_CREDIT, own);
+    tick();
+    idle(4);
+    read_status();
+    read_status();
+    expect_own_id("beat in I+2", "010");
+
+    // A new OWN_DEVICE
+    config_write(TARGET_TOP, ADDR_OWN_DEVICE, 40);
+    config_settle();
+    device_beat(KIND_CREDIT, own);
+    idle(4);
+    read_status();
+    device_beat(KIND_CREDIT, 40);
+    tick();
+    idle(4);
+    read_status();
+    read_status();
+    expect_own_id("OWN_DEVICE changed from 21 to 40", "010");
+
+    // Core reset alone in traffic, with OWN_DEVICE back at 0 after it. The
+    // beat of round 0 comes in the first cycle after the pin rises and is not
+    // seen, that of round 1 in the first cycle after the synchronized reset.
+    for (int round = 0; round < 2; round++) begin
+      device_beat(KIND_CREDIT, model.own_device);
+      tick();
+      traffic_burst(100, 0);
+      core_assert();
+      traffic_burst(6, 0);
+      core_release();
+      if (round == 1) idle(sync_delay);
+      device_beat(KIND_CREDIT, 0);
+      tick();
+      while (phase != PH_RUN) tick();
+      read_status();
+      device_beat(KIND_CREDIT, 0);
+      tick();
+      idle(4);
+      read_status();
+      read_status();
+      expect_own_id($sformatf("core reset, beat %0d cycles after the pin", round == 0 ? 0 : sync_delay),
+                    round == 0 ? "010" : "110");
+    end
+
+    // ToD reset alone in traffic leaves the flag and its reads alone
+    device_beat(KIND_CREDIT, 0);
+    tick();
+    traffic_burst(100, 0);
+    tod_rst_n = 1'b0;
+    traffic_burst(20, 0);
+    read_status();
+    device_beat(KIND_CREDIT, 0);
+    tick();
+    traffic_burst(20, 0);
+    tod_rst_n = 1'b1;
+    time_grace_until = cycle + 200;
+    read_status();
+    device_beat(KIND_CREDIT, 0);
+    tick();
+    idle(4);
+    read_status();
+    read_status();
+    traffic_burst(200, 0);
+    expect_own_id("ToD reset", "1110");
+  endtask
+
   // A1 DIRECTED TESTS
   // A run names them separated by commas, and they share one start-up,
   // because sign-off allows the bench twelve runs.
@@ -3033,6 +3190,7 @@
     foreach (list[index])
       case (list[index])
         "epoch_lag": epoch_lag_checks();
+        "own_id":    own_id_checks();
         "wrap":      wrap_checks();
         default:     fail($sformatf("unknown test %s", list[index]));
       endcase
