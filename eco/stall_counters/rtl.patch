diff --git a/design.json b/design.json
index 54dfc8c..260cc3a 100644
--- a/design.json
+++ b/design.json
@@ -31,6 +31,7 @@
     "rtl/report_format.sv",
     "rtl/apb_regs.sv",
     "rtl/config_fetch.sv",
+    "rtl/stall_counter.sv",
     "rtl/status_bridge.sv",
     "rtl/chcomp.sv"
   ],
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index a2418b9..d91af2f 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -62,6 +62,11 @@ module apb_regs
   logic waiting;
   logic releasing;
 
+  // Revision 1.1 adds INGEST_STALLS (0x02C) and REPORT_STALLS (0x030), and
+  // ID[7:0] holds the revision.
+  localparam logic [3:0] INDEX_REPORT_STALLS = 4'd12;
+  localparam logic [7:0] REVISION = 8'h01;
+
   // crossings into pclk
   synchronizer u_fetch_req_sync (
     .clk(pclk),
@@ -96,8 +101,8 @@ module apb_regs
   // address decode
   assign index = apb_addr[5:2];
   assign aligned = apb_addr[1:0] == 2'b00;
-  assign mapped = aligned & (apb_addr[11:6] == 6'd0) & (index <= REG_ID[5:2]);
-  assign core_register = (index >= REG_STATUS[5:2]) & (index <= REG_LAYER_MAX[5:2]);
+  assign mapped = aligned & (apb_addr[11:6] == 6'd0) & (index <= INDEX_REPORT_STALLS);
+  assign core_register = (index >= REG_STATUS[5:2]) & (index != REG_ID[5:2]);
   assign read_only = index >= REG_STATUS[5:2];
   assign error = ~mapped | (apb_write & read_only);
   assign immediate = apb_write | error | ~core_register | ~core_alive_sync;
@@ -107,7 +112,7 @@ module apb_regs
       4'd0: local_data = 32'(ctrl_enable);
       4'd1: local_data = 32'(mask);
       4'd2: local_data = 32'(scale);
-      4'd10: local_data = ID_VALUE;
+      4'd10: local_data = {ID_VALUE[31:8], REVISION};
       default: local_data = 32'd0;
     endcase
   end
diff --git a/rtl/chcomp.sv b/rtl/chcomp.sv
index bfb5261..81bda9c 100644
--- a/rtl/chcomp.sv
+++ b/rtl/chcomp.sv
@@ -296,6 +296,30 @@ module chcomp
     .sent_cycles(sent_cycles)
   );
 
+  // stall counters
+  // The ingest ports are on the west edge and the bridge on the east, so the
+  // ingest stall takes two register stages across the die.
+  logic [31:0] ingest_stalls;
+  logic [31:0] report_stalls;
+
+  stall_counter #(
+    .STAGES(2)
+  ) u_ingest_stalls (
+    .clk(clk),
+    .reset(core_reset),
+    .stall(ingest_valid & ~ingest_ready),
+    .count(ingest_stalls)
+  );
+
+  stall_counter #(
+    .STAGES(1)
+  ) u_report_stalls (
+    .clk(clk),
+    .reset(core_reset),
+    .stall(report_valid & ~report_ready),
+    .count(report_stalls)
+  );
+
   status_bridge u_status_bridge (
     .clk(clk),
     .reset(core_reset),
@@ -306,6 +330,8 @@ module chcomp
     .sent_saturated(sent_saturated),
     .sent_gap(sent_gap),
     .sent_cycles(sent_cycles),
+    .ingest_stalls(ingest_stalls),
+    .report_stalls(report_stalls),
     .status_req(status_req),
     .status_index(status_index),
     .status_ack(status_ack),
diff --git a/rtl/stall_counter.sv b/rtl/stall_counter.sv
new file mode 100644
index 0000000..e1a576f
--- /dev/null
+++ b/rtl/stall_counter.sv
@@ -0,0 +1,30 @@
+// Counts the cycles in which a stream is held off at the ports. The stall is
+// registered STAGES times on its way to the counter, so the count follows the
+// ports STAGES cycles late, and a reset clears the stages with the count.
+module stall_counter #(
+  parameter int STAGES = 1
+) (
+  input  logic clk,
+  input  logic reset,
+  input  logic stall,
+  output logic [31:0] count
+);
+
+  logic [STAGES-1:0] stage;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stage <= '0;
+      count <= 32'd0;
+    end else begin
+      stage[0] <= stall;
+      for (int i = 1; i < STAGES; i++) begin
+        stage[i] <= stage[i-1];
+      end
+      if (stage[STAGES-1]) begin
+        count <= count + 32'd1;
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/status_bridge.sv b/rtl/status_bridge.sv
index 18e053d..e8bdb64 100644
--- a/rtl/status_bridge.sv
+++ b/rtl/status_bridge.sv
@@ -13,6 +13,8 @@ module status_bridge
   input  logic sent_saturated,
   input  logic [7:0] sent_gap,
   input  logic [15:0] sent_cycles,
+  input  logic [31:0] ingest_stalls,
+  input  logic [31:0] report_stalls,
 
   // pclk side
   input  logic status_req,
@@ -79,6 +81,8 @@ module status_bridge
       4'd7: selected = saturated_count;
       4'd8: selected = 32'(loop_max);
       4'd9: selected = 32'(layer_max);
+      4'd11: selected = ingest_stalls;
+      4'd12: selected = report_stalls;
       default: selected = 32'd0;
     endcase
   end
