diff -ruN a/rtl/slice/cge_gradient.sv b/rtl/slice/cge_gradient.sv
--- a/rtl/slice/cge_gradient.sv
+++ b/rtl/slice/cge_gradient.sv
@@ -267,8 +267,9 @@
     end
 
     // STAGE 12: GRADIENT OUTPUT REGISTER
-    // The stale flag is kept as its own flop beside the value for the A1
-    // revision, which gates the value inputs with it.
+    // A stale sample reports a zero gradient. The value inputs are gated with
+    // the stale flag of the round stage, beside the register, so that the
+    // change takes a few gates and no new flop.
     cge_clock_gate u_grd_gate (
         .clk         (clk),
         .enable      (round_valid_q),
@@ -278,7 +279,7 @@
     );
 
     always_ff @(posedge grd_clk) begin
-        grd_value_q <= round_value_q;
+        grd_value_q <= round_stale_q ? 8'd0 : round_value_q;
         grd_stale_q <= round_stale_q;
         grd_source_q <= round_source_q;
         grd_group_q <= round_group_q;
diff -ruN a/tb/cge_model_pkg.sv b/tb/cge_model_pkg.sv
--- a/tb/cge_model_pkg.sv
+++ b/tb/cge_model_pkg.sv
@@ -307,6 +307,7 @@
                                     int'(filter_shift[slice]));
       result.gradient = gradient_of(result.record.filtered, old_record.start, result.record.minimum);
       if (old_record.count == 0 || result.record.count < min_count[slice]) result.gradient = 8'sd0;
+      if (result.stale) result.gradient = 8'sd0;
       return result;
     endfunction
 
diff -ruN a/tb/cge_tb.sv b/tb/cge_tb.sv
--- a/tb/cge_tb.sv
+++ b/tb/cge_tb.sv
@@ -408,9 +408,12 @@
     check_value("epoch change stale", result.stale, 0);
 
     // Three epochs later: stale, F' = 1454, d = 90 - 112, m = 20, e = 4, h = 160, r = 409
+    // gives -70 against the old start, and the stale sample reports 0
     result = probe.tap(1, 2, 32'd1000, 32'd980, 48'h4_0000, 1, 1, 30, 0);
     check_value("stale flag", result.stale, 1);
-    check_value("stale gradient", result.gradient, -70);
+    check_value("stale gradient against the old start", gradient_of(result.record.filtered, 16'd112,
+                result.record.minimum), -70);
+    check_value("stale gradient", result.gradient, 0);
     check_value("stale count", probe.stale_count[0], 1);
 
     // m = 1: r = 511, d = -1 gives -64, d = 5 saturates
@@ -2294,9 +2297,11 @@
   endtask
 
   // EVERY REGISTER READ IN THE FIRST CYCLE AFTER INIT
+  // EPOCH_SHIFT is changed only after the traffic. A change with traffic
+  // flowing leaves the stale state of earlier pairs open, and a stale sample
+  // reports a zero gradient.
   task automatic disturb_registers();
     config_write(0, ADDR_OWN_DEVICE, 32'(1 + random_below(63)));
-    config_write(0, ADDR_EPOCH_SHIFT, 32'(9 + random_below(19)));
     config_write(0, ADDR_SCALE, 32'(random32() | 32'h0001_0000));
     config_write(1 + random_below(4), ADDR_FILTER, 32'h0000_0A05);
     config_write(1 + random_below(4), ADDR_MAX_DELAY, 32'd77);
@@ -2319,6 +2324,8 @@
       if (index % 4 == 0) random_word_beat();
       tick();
     end
+    config_write(0, ADDR_EPOCH_SHIFT, 32'(9 + random_below(19)));
+    wait_responses();
   endtask
 
   task automatic run_init_read();
@@ -2929,6 +2936,110 @@
     idle(120);
   endtask
 
+  // EPOCH LAG AT THE GRADIENT
+  // Pairs primed with two samples in one epoch come back 0, 1, 2 and 17
+  // epochs later, one pair for each lag in every slice. Each revisit delay is
+  // chosen so that the gradient against the epoch-start value is not zero and
+  // differs from the byte sent before, so a stale pair that still reports it
+  // shows in the word.
+  function automatic int lag_source(int lag_index, int slice);
+    return 8 + 4 * lag_index + slice;
+  endfunction
+
+  task automatic epoch_lag_checks();
+    int          lags [4] = '{0, 1, 2, 17};
+    longint      first;
+    int          sends_before [4];
+    logic [7:0]  expected [4];
+    tap_result_t preview;
+
+    config_write(0, ADDR_EPOCH_SHIFT, 8);
+    config_settle();
+    first = epoch_now() + 1;
+    while (epoch_now() < first) tick();
+
+    // Two samples of every pair at the start of the epoch
+    for (int sample = 0; sample < 2; sample++)
+      foreach (lags[index]) begin
+        for (int slice = 0; slice < 4; slice++)
+          tap(slice, lag_source(index, slice), 8 * slice + index,
+              (sample == 0) ? 600 + 50 * slice : 2400 + 50 * index);
+        tick();
+      end
+    idle(30);
+
+    foreach (lags[index]) begin
+      while (epoch_now() < first + lags[index] || epoch_position() != 1) tick();
+      for (int slice = 0; slice < 4; slice++) begin
+        int         source = lag_source(index, slice);
+        int         group = 8 * slice + index;
+        logic [7:0] old_byte = model.gradient_byte[source][group];
+        logic [7:0] against_start = 0;
+        longint     delay = 0;
+
+        if (old_byte == 0) fail($sformatf("epoch lag %0d: pair %0d/%0d primed with a zero gradient", lags[index],
+                                          source, group));
+        for (int attempt = 0; attempt < 50; attempt++) begin
+          delay = 100 + random_below(3000);
+          preview = model.evaluate(source, group, delay, local_now);
+          against_start = gradient_of(preview.record.filtered, model.record[source][group].start,
+                                      preview.record.minimum);
+          if (against_start != 0 && against_start != old_byte) break;
+        end
+        if (against_start == 0 || against_start == old_byte)
+          fail($sformatf("epoch lag %0d: no delay gives a new gradient for pair %0d/%0d", lags[index], source,
+                         group));
+        if (preview.stale != (lags[index] > 1))
+          fail($sformatf("epoch lag %0d: model calls pair %0d/%0d %s", lags[index], source, group,
+                         preview.stale ? "stale" : "not stale"));
+        expected[slice] = (lags[index] > 1) ? 8'd0 : against_start;
+        sends_before[slice] = sends[source];
+        tap(slice, source, group, delay);
+      end
+      tick();
+
+      // Every slot is idle, so each word leaves alone soon after its write
+      idle(40);
+      for (int slice = 0; slice < 4; slice++) begin
+        int         source = lag_source(index, slice);
+        int         group = 8 * slice + index;
+        logic [7:0] sent = last_sent[source][8*group +: 8];
+        if (sends[source] == sends_before[slice])
+          fail($sformatf("epoch lag %0d: word %0d not sent after the revisit", lags[index], source));
+        else if (sent != expected[slice])
+          fail($sformatf("epoch lag %0d: slice %0d gradient of pair %0d/%0d is %0d, expected %0d", lags[index],
+                         slice, source, group, $signed(sent), $signed(expected[slice])));
+      end
+    end
+  endtask
+
+  // A1 DIRECTED TESTS
+  // A run names them separated by commas, and they share one start-up,
+  // because sign-off allows the bench twelve runs.
+  function automatic void split_names(string names, ref string list [$]);
+    int start = 0;
+    list.delete();
+    for (int index = 0; index <= names.len(); index++)
+      if (index == names.len() || names[index] == ",") begin
+        list.push_back(names.substr(start, index - 1));
+        start = index + 1;
+      end
+  endfunction
+
+  task automatic run_a1(string names);
+    string list [$];
+    split_names(names, list);
+    startup(48'h0000_0020_0000 + 48'(random32() % 5000));
+    foreach (list[index])
+      case (list[index])
+        "epoch_lag": epoch_lag_checks();
+        "wrap":      wrap_checks();
+        default:     fail($sformatf("unknown test %s", list[index]));
+      endcase
+    drain_and_sweep();
+    finish_checks();
+  endtask
+
   // MAIN
 
   initial begin
@@ -3038,7 +3149,8 @@
     else if (test_name == "init_read") cycle_limit = 16000;
     else if (test_name == "pairs") cycle_limit = 9000;
     else if (test_name == "config_credit") cycle_limit = 7000;
-    else cycle_limit = 6000;
+    else if (test_name inside {"registers", "pointer", "scale"}) cycle_limit = 6000;
+    else cycle_limit = 15000;
 
     case (test_name)
       "workload":      run_workload();
@@ -3053,7 +3165,7 @@
       "config_credit": run_config_credit();
       "pairs":         run_pairs();
       "resets":        run_resets();
-      default:         fail($sformatf("unknown test %s", test_name));
+      default:         run_a1(test_name);
     endcase
 
     $display("INFO %s: %0d cycles, taps accepted %0d %0d %0d %0d, range drops %0d, queue drops %0d, time drops %0d, stale %0d",
