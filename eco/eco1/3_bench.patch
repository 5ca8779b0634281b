diff --git a/tb/agave_tb_runs.svh b/tb/agave_tb_runs.svh
index 0fdcff7..aa07296 100644
--- a/tb/agave_tb_runs.svh
+++ b/tb/agave_tb_runs.svh
@@ -248,11 +248,47 @@
   //  saturation
   // ------------------------------------------------------------------------------
 
+  // Components that the detector rule can reach at a threshold, in the bit
+  // order of threshold_cover
+  function automatic logic [11:0] threshold_reach(input logic [15:0] threshold);
+    logic [11:0] reach;
+    for (int half = 0; half < 2; half++) begin
+      for (int offset = 0; offset < 3; offset++) begin
+        reach[6 * half + offset]     = int'(threshold) - 1 + offset <= 32767;
+        reach[6 * half + 3 + offset] = 1 - int'(threshold) - offset >= -32768;
+      end
+    end
+    return reach;
+  endfunction
+
+  // The case must hold, in an adapting lane, every component next to the
+  // reset THRESHOLD and next to a written one, on I and Q and of both signs.
+  task automatic check_threshold_cases();
+    logic [15:0] threshold;
+    logic [11:0] covered;
+    bit          reset_covered;
+    bit          written_covered;
+    reset_covered   = 1'b0;
+    written_covered = 1'b0;
+    for (int k = 0; k < 8; k++) begin
+      if (!case_enable[0][k]) continue;
+      threshold = setup_value(k + 1, LANE_THRESHOLD, 16'h7FFF);
+      covered   = threshold_cover_of(k, threshold) & threshold_reach(threshold);
+      if (covered != threshold_reach(threshold)) continue;
+      if (threshold == 16'h7FFF) reset_covered = 1'b1;
+      else written_covered = 1'b1;
+      $display("%s: lane %0d holds every component next to THRESHOLD %0d", case_name, k, threshold);
+    end
+    if (!reset_covered) fail($sformatf("case %s holds no lane with every component next to the reset THRESHOLD", case_name));
+    if (!written_covered) fail($sformatf("case %s holds no lane with every component next to a written THRESHOLD", case_name));
+  endtask
+
   task automatic run_saturation();
     int restore_largest;
     arm_watchdog(900000.0);
     power_on(100.0);
     load_case("saturation");
+    check_threshold_cases();
     apply_case_setup();
     run_case_probed(STREAM_RATED, -RX_PERIOD * random_fraction());
     check_case_status(case_enable[0]);
diff --git a/tb/agave_tb_stream.svh b/tb/agave_tb_stream.svh
index ff4adda..8f4297d 100644
--- a/tb/agave_tb_stream.svh
+++ b/tb/agave_tb_stream.svh
@@ -93,6 +93,60 @@
       return 1'b1;
     endfunction
 
+    function automatic int component(input int index, input int half);
+      return int'($signed(rx_vector[index][16 * half +: 16]));
+    endfunction
+
+    function automatic int magnitude(input int index, input int half);
+      return component(index, half) < 0 ? -component(index, half) : component(index, half);
+    endfunction
+
+    // flagged(n) of the detector rule, with a component flagged at or above
+    // THRESHOLD in magnitude
+    function automatic bit detector_flag(input int index, input logic [15:0] threshold);
+      return rx_vector[index][36] || switch_at(index) ||
+             magnitude(index, 0) >= int'(threshold) || magnitude(index, 1) >= int'(threshold);
+    endfunction
+
+    // The probes and the restore figures take the trace's flags as given, so
+    // every flag must follow the detector rule, and a flagged sample must
+    // apply no update in its own schedule or two samples later.
+    task automatic check_trace(input logic [15:0] threshold);
+      int wrong;
+      wrong = 0;
+      for (int index = 0; index < case_out_count[k] && index < case_rx_count[k]; index++) begin
+        if (trace[index][17] !== detector_flag(index, threshold) ||
+            (trace[index][17] && (trace[index][16] || (index + 2 < case_out_count[k] && trace[index + 2][16])))) begin
+          if (wrong == 0)
+            fail($sformatf("case %s lane %0d sample %0d: trace %h breaks the detector rule at THRESHOLD %0d",
+                           case_name, k, index, trace[index], threshold));
+          wrong++;
+        end
+      end
+    endtask
+
+    // Samples in an adapting lane with one component next to THRESHOLD and
+    // nothing else to flag them. Bit 6 * half + 3 * sign + offset stands for
+    // the I or Q half, a positive or negative component, and a magnitude of
+    // T - 1 + offset.
+    function automatic logic [11:0] threshold_cover(input logic [15:0] threshold);
+      logic [11:0] covered;
+      covered = '0;
+      for (int index = 2; index < case_out_count[k] && index < case_rx_count[k]; index++) begin
+        if (rx_vector[index][36] || switch_at(index) || trace[index - 1][17] || trace[index - 2][17] ||
+            !trace[index - 1][16])
+          continue;
+        for (int half = 0; half < 2; half++) begin
+          if (magnitude(index, 1 - half) >= int'(threshold) - 1) continue;
+          for (int offset = 0; offset < 3; offset++) begin
+            if (component(index, half) == int'(threshold) - 1 + offset) covered[6 * half + offset] = 1'b1;
+            if (component(index, half) == 1 - int'(threshold) - offset) covered[6 * half + 3 + offset] = 1'b1;
+          end
+        end
+      end
+      return covered;
+    endfunction
+
     // Vector load
     always @(load_request) begin
       for (int index = 0; index < MAX_SAMPLES; index++) begin
@@ -102,6 +156,7 @@
       $readmemh($sformatf("%s/rx_%0d.hex", case_path, k), rx_vector, 0, case_rx_count[k] - 1);
       $readmemh($sformatf("%s/out_%0d.hex", case_path, k), out_vector, 0, case_out_count[k] - 1);
       $readmemh($sformatf("%s/trace_%0d.hex", case_path, k), trace, 0, case_out_count[k] - 1);
+      check_trace(setup_value(k + 1, LANE_THRESHOLD, 16'h7FFF));
       lanes_loaded[k] = 1'b1;
     end
 
@@ -216,6 +271,19 @@
     endcase
   endfunction
 
+  function automatic logic [11:0] threshold_cover_of(input int lane_index, input logic [15:0] threshold);
+    case (lane_index)
+      0: return lane[0].threshold_cover(threshold);
+      1: return lane[1].threshold_cover(threshold);
+      2: return lane[2].threshold_cover(threshold);
+      3: return lane[3].threshold_cover(threshold);
+      4: return lane[4].threshold_cover(threshold);
+      5: return lane[5].threshold_cover(threshold);
+      6: return lane[6].threshold_cover(threshold);
+      default: return lane[7].threshold_cover(threshold);
+    endcase
+  endfunction
+
   function automatic logic [15:0] residual_of(input int lane_index, input longint cycle, input int newest,
                                               output int record);
     case (lane_index)
@@ -278,7 +346,7 @@
 
   task automatic load_case(input string name);
     case_name = name;
-    case_path = {"tests/cases/", name};
+    case_path = {case_root, "/", name};
 
     for (int index = 0; index < 17; index++) case_counts[index] = 16'hFFFF;
     for (int index = 0; index < MAX_SETUP; index++) case_setup[index] = '1;
diff --git a/tb/agave_top_tb.sv b/tb/agave_top_tb.sv
index 2732449..3807204 100644
--- a/tb/agave_top_tb.sv
+++ b/tb/agave_top_tb.sv
@@ -165,6 +165,7 @@ module agave_top_tb;
   string       test_name     = "";
   real         watchdog_time = 1.0e6;
 
+  string       case_root     = "tests/cases";
   string       case_name     = "";
   string       case_path     = "";
   event        load_request;
@@ -446,6 +447,7 @@ module agave_top_tb;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
     random_state = 32'h9E37_79B9 ^ seed;
     void'(next_random());
 
