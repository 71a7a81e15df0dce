--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -132,7 +132,10 @@
       apb_ready <= 1'b1;
       apb_slverr <= 1'b0;
       apb_rdata <= status_data;
-    end else if (access & ~apb_ready & waiting & ~status_req & ~core_alive_sync) begin
+    // A read whose request the core reset leaves unanswered ends with 0 as
+    // the request drops, so it never asks again and takes a value from after
+    // the reset.
+    end else if (access & ~apb_ready & waiting & ~core_alive_sync) begin
       apb_ready <= 1'b1;
       apb_slverr <= 1'b0;
       apb_rdata <= 32'd0;
--- a/rtl/status_bridge.sv
+++ b/rtl/status_bridge.sv
@@ -34,9 +34,12 @@
   logic in_flight;
   logic [31:0] selected;
 
+  // The request synchronizer and the answer have no core reset, so that a
+  // core reset never changes the word while pclk can still see the
+  // acknowledge. They follow the request alone, which an APB reset lowers.
   synchronizer u_req_sync (
     .clk(clk),
-    .reset(reset),
+    .reset(1'b0),
     .d(status_req),
     .q(req_sync)
   );
@@ -87,12 +90,9 @@
     endcase
   end
 
-  // answer: the data is loaded with the acknowledge and held until it falls
+  // answer: the word is loaded with the acknowledge and held until the next answer
   always_ff @(posedge clk) begin
-    if (reset) begin
-      status_ack <= 1'b0;
-      status_data <= 32'd0;
-    end else if (req_sync & ~status_ack) begin
+    if (req_sync & ~status_ack) begin
       status_ack <= 1'b1;
       status_data <= selected;
     end else if (~req_sync) begin
