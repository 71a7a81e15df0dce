diff --git a/design.json b/design.json
index 33f7c30..ff60041 100644
--- a/design.json
+++ b/design.json
@@ -75,13 +75,13 @@
     "plusargs": [
       "+test=workload",
       "+test=directed",
-      "+test=framing",
+      "+test=framing,status_sweep",
       "+test=mask",
       "+test=scale",
       "+test=backpressure,stalls",
       "+test=core_reset_even",
       "+test=core_reset_odd,stall_resets",
-      "+test=apb_reset_even",
+      "+test=apb_reset_even,fetch_sweep",
       "+test=apb_reset_odd",
       "+test=status,revision",
       "+test=engines"
diff --git a/tb/chcomp_tb.sv b/tb/chcomp_tb.sv
index 4d32206..ac04e75 100644
--- a/tb/chcomp_tb.sv
+++ b/tb/chcomp_tb.sv
@@ -52,6 +52,15 @@ package gate_watch;
   endfunction
 endpackage
 
+// Crossing watch, counted by the checkers that the extra bench binds into the
+// register file and the configuration fetch
+package hold_watch;
+  int status_checkers = 0;
+  int config_checkers = 0;
+  longint status_answers = 0;
+  longint config_loads = 0;
+endpackage
+
 // Top-level testbench of chcomp: every report word against the reference vectors.
 module chcomp_tb;
   import chcomp_pkg::*;
@@ -1143,6 +1152,17 @@ module chcomp_tb;
              gate_watch::watched[0], core_quiet_total, core_reset_total, apb_quiet_total);
   endtask
 
+  // The checkers come with tb/status_hold_check.sv, which only the extra bench compiles.
+  task automatic report_hold_checkers();
+    if (hold_watch::status_checkers == 0 && hold_watch::config_checkers == 0) begin
+      $display("crossing checkers: none bound");
+      return;
+    end
+    $display("crossing checkers: %0d on the status word over %0d answers, %0d on the configuration copy over %0d loads",
+             hold_watch::status_checkers, hold_watch::status_answers, hold_watch::config_checkers,
+             hold_watch::config_loads);
+  endtask
+
   // ---------------------------------------------------------------------
   // Run steps
   // ---------------------------------------------------------------------
@@ -1256,6 +1276,7 @@ module chcomp_tb;
              test_name, started_total, reports_total, dropped_total, reports_at_shift[5], reports_at_shift[3]);
     expect_stalls_exact("at the end of the run");
     check_gates();
+    report_hold_checkers();
   endtask
 
   // The fetch takes a few handshakes, so STATUS is polled for a while.
@@ -2045,6 +2066,144 @@ module chcomp_tb;
     finish_run();
   endtask
 
+  // A core reset swept one clk cycle at a time across a read of LAYERS_IN
+  // after a layer. Each read must end with 0 or with the value read before
+  // the reset. The short reset lasts less than a pclk cycle, so the core
+  // leaves it with the read still open, and the long one outlasts the read.
+  // LAYERS_IN stays 0 after the reset until the next layer, which matters
+  // because the core may answer after a short reset ends. STATUS would then
+  // read its new value.
+  localparam int STATUS_SWEEP_STEPS = 96;
+  localparam int STATUS_SWEEP_HOLDS [2] = '{6, 100};
+
+  // A one-beat layer of the framing case is sent whole at its first beat.
+  // Dispatch pads the rest of it with zero beats for about 250 cycles, so a
+  // second layer would double the length of each step.
+  localparam int STATUS_SWEEP_LAYER = 4;
+
+  task automatic run_status_sweep();
+    int first;
+    int started;
+    int zeros;
+    int kept;
+    logic [31:0] earlier;
+    string what;
+
+    first = case_first["framing"];
+    if (layer_beats[first + STATUS_SWEEP_LAYER] != 1) begin
+      fail($sformatf("bench: %s is not one beat long", layer_name[first + STATUS_SWEEP_LAYER]));
+    end
+    watchdog_cycles = 100000;
+    release_resets();
+    write_register(REG_CTRL, 32'd1);
+    zeros = 0;
+    kept = 0;
+
+    foreach (STATUS_SWEEP_HOLDS[pass]) begin
+      for (int offset = 0; offset < STATUS_SWEEP_STEPS; offset++) begin
+        started = started_total;
+        send(first + STATUS_SWEEP_LAYER, 1);
+        wait_started(started + 1);
+        while (source_layer >= 0) begin
+          @(negedge clk);
+        end
+        read_register(REG_LAYERS_IN, earlier);
+        if (earlier !== 32'd1 || started_since_reset != 1) begin
+          fail($sformatf("LAYERS_IN reads %0d after %0d layers", earlier, started_since_reset));
+        end
+
+        // The offset counts clk edges from the read's setup phase to the
+        // fall of rst_n.
+        what = $sformatf("LAYERS_IN with a core reset of %0d cycles from cycle %0d of the read",
+                         STATUS_SWEEP_HOLDS[pass], offset);
+        fork
+          apb_call(APB_LATE, 1'b0, REG_LAYERS_IN, 32'h0, what);
+          begin
+            while (apb_sel !== 1'b1) begin
+              @(posedge clk);
+            end
+            repeat (offset) @(posedge clk);
+            #(clk_period / 8.0);
+            rst_n = 1'b0;
+            repeat (STATUS_SWEEP_HOLDS[pass]) @(posedge clk);
+            #(clk_period / 8.0);
+            rst_n = 1'b1;
+          end
+        join
+        if (apb_result === 32'h0) begin
+          zeros++;
+        end else if (apb_result === earlier) begin
+          kept++;
+        end else begin
+          fail($sformatf("%s: read 0x%08h, expected 0 or 0x%08h", what, apb_result, earlier));
+        end
+      end
+    end
+    $display("status sweep: %0d reads, %0d ended with 0 and %0d with the value before the reset", zeros + kept,
+             zeros, kept);
+    if (zeros == 0 || kept == 0) begin
+      fail("bench: the sweep did not reach both ends of the read");
+    end
+    finish_run();
+  endtask
+
+  // An APB reset swept one pclk cycle at a time across the fetch that a MASK
+  // write starts, once SCALE 3 and enable are written and fetched. The reset
+  // first acts at the pclk edge that takes the write and last well after the
+  // fetch. A reset that acts before the write's first access cycle holds the
+  // write back until it ends, so the sweep starts no earlier.
+  localparam int FETCH_SWEEP_STEPS = 12;
+
+  task automatic run_fetch_sweep();
+    int first;
+    logic [31:0] mask_value;
+    int lead;
+
+    first = case_first["scale"];
+    watchdog_cycles = 60000;
+    shift_now = 3;
+    shift_next = 3;
+    release_resets();
+
+    for (int offset = -1; offset < FETCH_SWEEP_STEPS - 1; offset++) begin
+      mask_value = 32'(8'h5A ^ 8'(offset + 1));
+      write_register(REG_SCALE, 32'd3);
+      write_register(REG_CTRL, 32'd1);
+      repeat (8) @(posedge pclk);
+
+      // The offset counts pclk edges from the one before the write's setup
+      // phase to the fall of presetn.
+      lead = offset < 0 ? 1 : 0;
+      fork
+        begin
+          repeat (lead) @(posedge pclk);
+          write_register(REG_MASK, mask_value);
+        end
+        begin
+          repeat (offset + lead) @(posedge pclk);
+          #1.0;
+          presetn = 1'b0;
+        end
+      join
+      repeat (6) @(posedge pclk);
+      apb_reset_release();
+      expect_register(REG_CTRL, 32'd0, $sformatf("CTRL after an APB reset from edge %0d of a fetch", offset));
+      expect_register(REG_MASK, 32'hFF, $sformatf("MASK after an APB reset from edge %0d of a fetch", offset));
+      expect_register(REG_SCALE, 32'd5, $sformatf("SCALE after an APB reset from edge %0d of a fetch", offset));
+    end
+
+    // The defaults are fetched at last, so enable at 0 holds the layers back
+    // until the values are written once more.
+    send(first, 8);
+    expect_ingest_stopped("enable at 0 after the APB reset sweep");
+    write_register(REG_SCALE, 32'd3);
+    write_register(REG_MASK, 32'h5A);
+    write_register(REG_CTRL, 32'd1);
+    wait_drained();
+    check_counters("after the APB reset sweep");
+    finish_run();
+  endtask
+
   // ---------------------------------------------------------------------
   // Test list
   // ---------------------------------------------------------------------
@@ -2055,11 +2214,11 @@ module chcomp_tb;
   function automatic string case_of(input string name);
     if (name == "workload" || name == "engines") return "workload";
     if (name == "directed") return "directed";
-    if (name == "framing" || name == "status") return "framing";
+    if (name == "framing" || name == "status" || name == "status_sweep") return "framing";
     if (name == "mask" || name == "backpressure" || name == "stalls" || name == "stall_resets" ||
         name == "revision") return "random";
     if (name == "scale" || name == "core_reset_even" || name == "core_reset_odd" || name == "apb_reset_even" ||
-        name == "apb_reset_odd") return "scale";
+        name == "apb_reset_odd" || name == "fetch_sweep") return "scale";
     return "";
   endfunction
 
@@ -2114,6 +2273,10 @@ module chcomp_tb;
       run_stall_resets();
     end else if (name == "revision") begin
       run_revision();
+    end else if (name == "status_sweep") begin
+      run_status_sweep();
+    end else if (name == "fetch_sweep") begin
+      run_fetch_sweep();
     end else begin
       fail($sformatf("unknown test %s", name));
     end
diff --git a/tb/status_hold_check.sv b/tb/status_hold_check.sv
new file mode 100644
index 0000000..415c896
--- /dev/null
+++ b/tb/status_hold_check.sv
@@ -0,0 +1,84 @@
+// Checkers of the words that cross between clk and pclk, bound into the RTL
+// for the extra bench only
+
+// The status word is loaded on clk edges, so we watch every change of it
+// rather than its value at pclk edges. pclk may take it at any edge while it
+// sees the acknowledge high.
+module status_hold_check (
+  input logic status_ack_sync,
+  input logic [31:0] status_data
+);
+  logic [31:0] previous = '0;
+
+  initial begin
+    hold_watch::status_checkers++;
+  end
+
+  always @(posedge status_ack_sync) begin
+    hold_watch::status_answers++;
+  end
+
+  always @(status_data) begin
+    status_data_held: assert (status_ack_sync !== 1'b1)
+      else $error("status_data changed from 0x%08h to 0x%08h while status_ack_sync is high", previous,
+                  status_data);
+    previous = status_data;
+  end
+endmodule
+
+// The held copy must be the same at the clk edge before a load, at the
+// loading edge and at the edge after it. Both sides of the loading edge are
+// covered that way, and a pclk edge that falls on the loading edge itself
+// shows at the edge after it.
+module config_hold_check
+  import chcomp_pkg::*;
+(
+  input logic clk,
+  input logic load,
+  input logic held_enable,
+  input logic [ENGINES-1:0] held_mask,
+  input logic [SHIFT_W-1:0] held_shift
+);
+  bit loaded = 1'b0;
+  logic enable_before = 1'b0;
+  logic [ENGINES-1:0] mask_before = '0;
+  logic [SHIFT_W-1:0] shift_before = '0;
+
+  initial begin
+    hold_watch::config_checkers++;
+  end
+
+  always @(posedge clk) begin
+    if (load || loaded) begin
+      held_enable_stable: assert (held_enable === enable_before)
+        else $error("held_enable changed from %0d to %0d in the clk cycles around a load", enable_before,
+                    held_enable);
+      held_mask_stable: assert (held_mask === mask_before)
+        else $error("held_mask changed from 0x%02h to 0x%02h in the clk cycles around a load", mask_before,
+                    held_mask);
+      held_shift_stable: assert (held_shift === shift_before)
+        else $error("held_shift changed from %0d to %0d in the clk cycles around a load", shift_before,
+                    held_shift);
+    end
+    if (load) begin
+      hold_watch::config_loads++;
+    end
+    loaded = load;
+    enable_before = held_enable;
+    mask_before = held_mask;
+    shift_before = held_shift;
+  end
+endmodule
+
+bind apb_regs status_hold_check u_status_hold_check (
+  .status_ack_sync(status_ack_sync),
+  .status_data(status_data)
+);
+
+bind config_fetch config_hold_check u_config_hold_check (
+  .clk(clk),
+  .load(load),
+  .held_enable(held_enable),
+  .held_mask(held_mask),
+  .held_shift(held_shift)
+);
