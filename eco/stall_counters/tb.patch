diff --git a/design.json b/design.json
index 260cc3a..33f7c30 100644
--- a/design.json
+++ b/design.json
@@ -78,12 +78,12 @@
       "+test=framing",
       "+test=mask",
       "+test=scale",
-      "+test=backpressure",
+      "+test=backpressure,stalls",
       "+test=core_reset_even",
-      "+test=core_reset_odd",
+      "+test=core_reset_odd,stall_resets",
       "+test=apb_reset_even",
       "+test=apb_reset_odd",
-      "+test=status",
+      "+test=status,revision",
       "+test=engines"
     ]
   },
diff --git a/tb/chcomp_tb.sv b/tb/chcomp_tb.sv
index a8099c6..4d32206 100644
--- a/tb/chcomp_tb.sv
+++ b/tb/chcomp_tb.sv
@@ -70,6 +70,11 @@ module chcomp_tb;
   localparam logic [6:0] STRONGEST_CODE = 7'b111_0000;
   localparam int VECTOR_SHIFTS [2] = '{5, 3};
 
+  // registers of revision 1.1, which the design's package does not list
+  localparam logic [11:0] REG_INGEST_STALLS = 12'h02C;
+  localparam logic [11:0] REG_REPORT_STALLS = 12'h030;
+  localparam logic [31:0] ID_EXPECTED = 32'h4343_0101;
+
   // The bench allows a fetched configuration this long to reach dispatch,
   // counted from the end of the APB write or reset that changed it.
   localparam real CONFIG_SETTLE_NS = 1500.0;
@@ -149,6 +154,8 @@ module chcomp_tb;
 
   // run state
   string test_name = "workload";
+  string test_list [$];
+  longint test_start_cycle = 0;
   string case_dir = "tests/cases";
   longint cycle = 0;
   bit failed = 1'b0;
@@ -479,6 +486,8 @@ module chcomp_tb;
   int send_queue [$];
   pending_t pending [$];
   bit source_pause = 1'b0;
+  bit source_through_reset = 1'b0;
+  bit source_hold = 1'b0;
   int source_gap_percent = 0;
   int source_layer = -1;
   int source_beat = 0;
@@ -556,7 +565,7 @@ module chcomp_tb;
 
       // Nothing is offered while a falling reset is still in the synchronizer,
       // so that the cut between lost and kept layers is clean.
-      if (source_layer >= 0 && idle == 0 && !(!rst_n && core_low_edges < 3)) begin
+      if (source_layer >= 0 && idle == 0 && !(!rst_n && core_low_edges < 3 && !source_through_reset) && !source_hold) begin
         ingest_valid = 1'b1;
         {ingest_last, ingest_data} = beat_memory[layer_first[source_layer] + source_beat];
       end else begin
@@ -767,9 +776,12 @@ module chcomp_tb;
   bit apb_result_slverr = 1'b0;
   int apb_result_waits = 0;
   int apb_writes = 0;
+  longint apb_setup_cycle = 0;
+  longint apb_done_cycle = 0;
+  realtime apb_setup_time = 0.0;
 
   function automatic bit is_core_register(input logic [11:0] address);
-    return address >= REG_STATUS && address <= REG_LAYER_MAX && address[1:0] == 2'b00;
+    return address >= REG_STATUS && address <= REG_REPORT_STALLS && address != REG_ID && address[1:0] == 2'b00;
   endfunction
 
   initial begin : apb_master
@@ -786,6 +798,8 @@ module chcomp_tb;
       apb_write = apb_request_write;
       apb_addr = apb_request_address;
       apb_wdata = apb_request_write ? apb_request_data : $urandom;
+      apb_setup_cycle = cycle;
+      apb_setup_time = $realtime;
 
       // A setup phase that the APB reset still held back may cost a wait cycle.
       #(pclk_period / 4.0);
@@ -796,6 +810,7 @@ module chcomp_tb;
       forever begin
         #(pclk_period / 4.0);
         if (apb_ready === 1'b1) begin
+          apb_done_cycle = cycle;
           break;
         end
         apb_result_waits++;
@@ -928,6 +943,113 @@ module chcomp_tb;
     end
   endtask
 
+  // ---------------------------------------------------------------------
+  // Stall counters
+  // ---------------------------------------------------------------------
+
+  // The bench counts the stall cycles at the ports for every coming edge that
+  // finds the core out of reset, and keeps the running count of each cycle for
+  // long enough to bound any read.
+  localparam int STALL_HISTORY = 4096;
+  localparam int INGEST_STALL_LAG = 3;
+  localparam int REPORT_STALL_LAG = 2;
+
+  longint ingest_stalls = 0;
+  longint report_stalls = 0;
+  longint ingest_stall_history [STALL_HISTORY];
+  longint report_stall_history [STALL_HISTORY];
+
+  initial begin : stall_monitor
+    foreach (ingest_stall_history[i]) begin
+      ingest_stall_history[i] = 0;
+      report_stall_history[i] = 0;
+    end
+    forever begin
+      @(negedge clk);
+      #(clk_period / 4.0);
+      if (core_held()) begin
+        ingest_stalls = 0;
+        report_stalls = 0;
+      end else begin
+        ingest_stalls += longint'(ingest_valid === 1'b1 && ingest_ready === 1'b0);
+        report_stalls += longint'(report_valid === 1'b1 && report_ready === 1'b0);
+      end
+      ingest_stall_history[(cycle + 1) % STALL_HISTORY] = ingest_stalls;
+      report_stall_history[(cycle + 1) % STALL_HISTORY] = report_stalls;
+    end
+  end
+
+  function automatic string stall_name(input logic [11:0] address);
+    return address == REG_INGEST_STALLS ? "INGEST_STALLS" : "REPORT_STALLS";
+  endfunction
+
+  // A read returns the count of the cycle in which the status handshake is
+  // answered. That lies between the setup phase and the completion, and the
+  // counter trails the ports by its lag, so the read may give any count the
+  // bench held from the lag before the setup phase to the completion.
+  task automatic stall_bounds(input logic [11:0] address, output longint low, output longint high);
+    longint first;
+    longint count;
+    first = apb_setup_cycle - (address == REG_INGEST_STALLS ? INGEST_STALL_LAG : REPORT_STALL_LAG);
+    if (first < 1 || apb_done_cycle - first >= STALL_HISTORY) begin
+      fail($sformatf("bench: a read from cycle %0d to %0d is outside the stall history", first, apb_done_cycle));
+    end
+    low = -1;
+    high = -1;
+    for (longint at = first; at <= apb_done_cycle; at++) begin
+      count = address == REG_INGEST_STALLS ? ingest_stall_history[at % STALL_HISTORY] :
+                                             report_stall_history[at % STALL_HISTORY];
+      low = low < 0 || count < low ? count : low;
+      high = count > high ? count : high;
+    end
+  endtask
+
+  task automatic check_stall_read(input logic [11:0] address, input logic [31:0] value, input string what,
+                                  output longint low, output longint high);
+    stall_bounds(address, low, high);
+    if (longint'(value) < low || longint'(value) > high) begin
+      fail($sformatf("%s: %s reads %0d, the ports gave %0d to %0d stall cycles from cycle %0d to %0d", what,
+                     stall_name(address), value, low, high, apb_setup_cycle, apb_done_cycle));
+    end
+  endtask
+
+  task automatic read_stalls(input logic [11:0] address, input string what, output logic [31:0] value);
+    longint low;
+    longint high;
+    apb_call(APB_PLAIN, 1'b0, address, 32'h0, {what, ": ", stall_name(address)});
+    value = apb_result;
+    check_stall_read(address, value, what, low, high);
+  endtask
+
+  // With a stream idle the window is flat and the count exact.
+  task automatic expect_stalls_idle(input logic [11:0] address, input string what);
+    longint low;
+    longint high;
+    apb_call(APB_PLAIN, 1'b0, address, 32'h0, {what, ": ", stall_name(address)});
+    check_stall_read(address, apb_result, what, low, high);
+    if (low != high) begin
+      fail($sformatf("bench: %s: %s still changes (%0d to %0d), no exact value to check", what, stall_name(address),
+                     low, high));
+    end
+  endtask
+
+  task automatic expect_stalls_exact(input string what);
+    expect_stalls_idle(REG_INGEST_STALLS, what);
+    expect_stalls_idle(REG_REPORT_STALLS, what);
+  endtask
+
+  task automatic wait_stalls(input longint ingest_least, input longint report_least, input string what);
+    longint start;
+    start = cycle;
+    while (ingest_stalls < ingest_least || report_stalls < report_least) begin
+      @(negedge clk);
+      if (cycle - start > 30000) begin
+        fail($sformatf("bench: %s: %0d ingest and %0d report stall cycles, waiting for %0d and %0d", what,
+                       ingest_stalls, report_stalls, ingest_least, report_least));
+      end
+    end
+  endtask
+
   // ---------------------------------------------------------------------
   // Clock gates
   // ---------------------------------------------------------------------
@@ -1029,7 +1151,7 @@ module chcomp_tb;
 
   initial begin : watchdog
     @(posedge clk);
-    while (cycle < watchdog_cycles) begin
+    while (cycle < test_start_cycle + watchdog_cycles) begin
       @(posedge clk);
     end
     fail($sformatf("watchdog: the run did not finish in %0d cycles (%0d layers started, %0d reported, %0d queued)",
@@ -1132,9 +1254,8 @@ module chcomp_tb;
     end
     $display("test=%s: %0d layers started, %0d reported, %0d lost in core resets, %0d at shift 5, %0d at shift 3",
              test_name, started_total, reports_total, dropped_total, reports_at_shift[5], reports_at_shift[3]);
+    expect_stalls_exact("at the end of the run");
     check_gates();
-    $display("BENCH PASS");
-    $finish;
   endtask
 
   // The fetch takes a few handshakes, so STATUS is polled for a while.
@@ -1559,7 +1680,7 @@ module chcomp_tb;
     end
     expect_register(REG_CTRL, 32'd0, "CTRL after an APB reset");
     expect_register(REG_MASK, 32'hFF, "MASK after an APB reset");
-    expect_register(REG_ID, ID_VALUE, "ID after an APB reset");
+    expect_register(REG_ID, ID_EXPECTED, "ID after an APB reset");
 
     // enable is 0 again, so ingest stops at the next layer boundary
     expect_ingest_stopped("enable at 0 after an APB reset");
@@ -1595,7 +1716,7 @@ module chcomp_tb;
     repeat (4) @(posedge pclk);
     apb_reset_release();
     repeat (2) @(posedge pclk);
-    expect_register(REG_ID, ID_VALUE, "ID");
+    expect_register(REG_ID, ID_EXPECTED, "ID");
     expect_register(REG_CTRL, 32'd0, "CTRL default");
     expect_register(REG_MASK, 32'hFF, "MASK default");
     expect_register(REG_SCALE, 32'd5, "SCALE default");
@@ -1613,7 +1734,7 @@ module chcomp_tb;
     end
 
     // addresses outside the map, unaligned ones and read-only registers
-    expect_slverr(1'b0, 12'h02C, 32'h0);
+    expect_slverr(1'b0, 12'h034, 32'h0);
     expect_slverr(1'b0, 12'hFFC, 32'h0);
     expect_slverr(1'b0, 12'h006, 32'h0);
     expect_slverr(1'b0, 12'h011, 32'h0);
@@ -1623,7 +1744,7 @@ module chcomp_tb;
     expect_slverr(1'b1, 12'h005, 32'h0000_0000);
     expect_slverr(1'b1, 12'h009, 32'h0000_0001);
     expect_slverr(1'b1, 12'h030, 32'h0000_0001);
-    expect_register(REG_ID, ID_VALUE, "ID after a write");
+    expect_register(REG_ID, ID_EXPECTED, "ID after a write");
     expect_register(REG_MASK, 32'hFF, "MASK after an unaligned write");
     expect_register(REG_SCALE, 32'd5, "SCALE after an unaligned write");
     expect_register(REG_CTRL, 32'd0, "CTRL after a write outside the map");
@@ -1681,65 +1802,372 @@ module chcomp_tb;
     finish_run();
   endtask
 
-  initial begin
-    string needed [$];
+  // Both counters against the bench's own counts, with the first layer held
+  // back by enable at 0, then under random and long backpressure.
+  task automatic run_stalls();
     int first;
     int count;
+    int started;
+    int reports_end;
+    int reads;
+    logic [31:0] value;
 
-    for (int epoch = 0; epoch < 64; epoch++) begin
-      epoch_switched[epoch] = 1'b0;
+    first = case_first["random"];
+    count = 40;
+    watchdog_cycles = 80000;
+    release_resets();
+
+    // offered from the reset on, with enable still at 0
+    started = started_total;
+    send(first, count);
+    repeat (1500 + $urandom_range(500)) @(negedge clk);
+    if (started_total != started) begin
+      fail("a layer started with enable at 0");
     end
-    for (int shift = 0; shift < 8; shift++) begin
-      reports_at_shift[shift] = 0;
+    if (ingest_stalls < 1000) begin
+      fail($sformatf("bench: only %0d ingest stall cycles with enable at 0", ingest_stalls));
     end
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("cases=%s", case_dir));
-    $display("test=%s, cases from %s, clk %0.4f ns, pclk %0.1f ns", test_name, case_dir, clk_period, pclk_period);
-
-    if (test_name == "workload" || test_name == "engines") begin
-      needed = '{"workload"};
-    end else if (test_name == "directed") begin
-      needed = '{"directed"};
-    end else if (test_name == "framing" || test_name == "status") begin
-      needed = '{"framing"};
-    end else if (test_name == "mask" || test_name == "backpressure") begin
-      needed = '{"random"};
-    end else begin
-      needed = '{"scale"};
+    read_stalls(REG_INGEST_STALLS, "with enable at 0", value);
+    read_stalls(REG_REPORT_STALLS, "with enable at 0", value);
+
+    // Reads go on while the sink stalls, first long enough to fill every
+    // engine and the order FIFO, then for shorter stretches.
+    reports_end = reports_total + count;
+    reads = 0;
+    write_register(REG_CTRL, 32'd1);
+    source_gap_percent = 20;
+    sink_ready_percent = 50;
+    fork
+      begin
+        wait_reports(reports_end - count + 1);
+        sink_stall = 12000;
+        while (reports_total < reports_end - 4) begin
+          while (sink_stall > 0) begin
+            @(negedge clk);
+          end
+          repeat (1000 + $urandom_range(3000)) @(negedge clk);
+          sink_stall = 300 + $urandom_range(1500);
+        end
+      end
+      while (reports_total < reports_end) begin
+        repeat (100 + $urandom_range(500)) @(negedge clk);
+        read_stalls(reads % 2 == 0 ? REG_INGEST_STALLS : REG_REPORT_STALLS, "in traffic", value);
+        reads++;
+      end
+    join
+    if (reads < 20 || report_stalls < 12000) begin
+      fail($sformatf("bench: %0d reads over %0d report stall cycles in traffic", reads, report_stalls));
     end
-    foreach (needed[entry]) begin
-      load_case(needed[entry], first, count);
-      case_first[needed[entry]] = first;
-      case_count[needed[entry]] = count;
+    $display("stall counters read %0d times in traffic: %0d ingest and %0d report stall cycles", reads,
+             ingest_stalls, report_stalls);
+    finish_run();
+  endtask
+
+  // A core reset released just after a rising pclk edge, so that a read
+  // posted at once has its setup phase in the first pclk cycle after it.
+  task automatic core_reset_then_read(input logic [11:0] address);
+    realtime released;
+    @(posedge clk);
+    #(clk_period / 8.0);
+    rst_n = 1'b0;
+    repeat (20 + $urandom_range(30)) @(posedge clk);
+    @(posedge pclk);
+    @(posedge clk);
+    #(clk_period / 8.0);
+    rst_n = 1'b1;
+    released = $realtime;
+    apb_call(APB_ZERO_AT_ONCE, 1'b0, address, 32'h0,
+             {stall_name(address), " in the first pclk cycle after a core reset"});
+    if (apb_setup_time - released > pclk_period / 2.0) begin
+      fail("bench: the read after the core reset started late");
     end
+  endtask
 
-    if (test_name == "workload") begin
+  task automatic apb_reset_then_read(input logic [11:0] address);
+    longint low;
+    longint high;
+    string what;
+    what = {stall_name(address), " in the first pclk cycle after an APB reset"};
+    apb_reset_assert();
+    repeat (6 + $urandom_range(10)) @(posedge pclk);
+    apb_reset_release();
+    apb_call(APB_LATE, 1'b0, address, 32'h0, what);
+    check_stall_read(address, apb_result, what, low, high);
+    if (apb_result_waits == 0) begin
+      fail($sformatf("%s: read in the first access cycle, it must wait for the status handshake", what));
+    end
+    if (low == 0) begin
+      fail($sformatf("bench: %s: no stall cycles before the reset to keep", what));
+    end
+    $display("%s: %0d after %0d wait cycles, the ports gave %0d to %0d", what, apb_result, apb_result_waits, low, high);
+  endtask
+
+  // A core reset alone clears both counters and an APB reset alone keeps
+  // them, each in mid-traffic, with a read in the first pclk cycle after it.
+  task automatic run_stall_resets();
+    int first;
+    int count;
+    logic [31:0] value;
+
+    first = case_first["random"];
+    count = case_count["random"];
+    watchdog_cycles = 100000;
+    release_resets();
+    write_register(REG_CTRL, 32'd1);
+    source_gap_percent = 10;
+    sink_ready_percent = 40;
+    send(first, count);
+
+    // two core resets
+    for (int round = 0; round < 2; round++) begin
+      wait_stalls(200, 50, "before a core reset");
+      read_stalls(REG_INGEST_STALLS, "before a core reset", value);
+      $display("core reset %0d: INGEST_STALLS read %0d before it", round + 1, value);
+      read_stalls(REG_REPORT_STALLS, "before a core reset", value);
+      $display("core reset %0d: REPORT_STALLS read %0d before it", round + 1, value);
+
+      // A report word is held off as the reset falls, so that the stall of the
+      // last cycles before it is still on its way to the counter.
+      while (!(report_valid === 1'b1 && pending.size() > 0)) begin
+        @(negedge clk);
+      end
+      sink_stall = 200;
+      core_reset_then_read(round == 0 ? REG_INGEST_STALLS : REG_REPORT_STALLS);
+
+      // Reads right after the release may still find the core leaving reset.
+      // No report leaves for thousands of cycles after a core reset, so the
+      // report count must read exactly 0.
+      repeat (20) @(posedge pclk);
+      read_stalls(REG_INGEST_STALLS, "after a core reset", value);
+      expect_stalls_idle(REG_REPORT_STALLS, "after a core reset");
+      wait_stalls(100, 50, "after a core reset");
+      read_stalls(REG_INGEST_STALLS, "after a core reset", value);
+      read_stalls(REG_REPORT_STALLS, "after a core reset", value);
+    end
+
+    // Two APB resets. The first brings enable 0, so ingest stops at the next
+    // layer boundary while the source still offers, and the layers in flight
+    // go on reporting under backpressure.
+    if (send_queue.size() < 8) begin
+      send(first, 8);
+    end
+    while (pending.size() < 4) begin
+      @(negedge clk);
+    end
+    apb_reset_then_read(REG_INGEST_STALLS);
+    read_stalls(REG_REPORT_STALLS, "after an APB reset", value);
+    wait_stalls(ingest_stalls + 1000, report_stalls + 20, "between APB resets");
+    apb_reset_then_read(REG_REPORT_STALLS);
+    read_stalls(REG_INGEST_STALLS, "after an APB reset", value);
+    write_register(REG_CTRL, 32'd1);
+    finish_run();
+  endtask
+
+  // ID of revision 1.1, the two new registers in and out of a core reset, and
+  // the end of the map.
+  task automatic run_revision();
+    int first;
+    int started;
+    logic [31:0] value;
+
+    first = case_first["random"];
+    watchdog_cycles = 30000;
+    repeat (4) @(posedge pclk);
+    apb_reset_release();
+    repeat (2) @(posedge pclk);
+    expect_register(REG_ID, ID_EXPECTED, "ID of revision 1.1");
+    expect_core_zero(REG_INGEST_STALLS);
+    expect_core_zero(REG_REPORT_STALLS);
+
+    @(posedge clk);
+    #(clk_period / 8.0);
+    rst_n = 1'b1;
+    wait_status(32'd1, "STATUS after the first fetch");
+    expect_stalls_exact("before any traffic");
+
+    // past the end of the map, unaligned, and writes to the counters
+    expect_slverr(1'b0, 12'h034, 32'h0);
+    expect_slverr(1'b0, 12'h038, 32'h0);
+    expect_slverr(1'b0, 12'h03C, 32'h0);
+    expect_slverr(1'b0, 12'h040, 32'h0);
+    expect_slverr(1'b0, 12'h06C, 32'h0);
+    expect_slverr(1'b0, 12'h800, 32'h0);
+    expect_slverr(1'b0, 12'h02E, 32'h0);
+    expect_slverr(1'b0, 12'h031, 32'h0);
+    expect_slverr(1'b1, 12'h034, 32'h0000_0001);
+    expect_slverr(1'b1, 12'h03C, 32'h0000_00FF);
+
+    // a write to a counter changes nothing, also while it counts
+    started = started_total;
+    send(first, 2);
+    repeat (500) @(negedge clk);
+    if (ingest_stalls < 400 || started_total != started) begin
+      fail($sformatf("bench: %0d ingest stall cycles and %0d layers started with enable at 0", ingest_stalls,
+                     started_total - started));
+    end
+    expect_slverr(1'b1, REG_INGEST_STALLS, 32'h0000_0000);
+    expect_slverr(1'b1, REG_REPORT_STALLS, 32'hFFFF_FFFF);
+    read_stalls(REG_INGEST_STALLS, "after a write", value);
+    read_stalls(REG_REPORT_STALLS, "after a write", value);
+    expect_register(REG_ID, ID_EXPECTED, "ID after the writes");
+    expect_register(REG_CTRL, 32'd0, "CTRL after the writes");
+    expect_register(REG_MASK, 32'hFF, "MASK after the writes");
+    expect_register(REG_SCALE, 32'd5, "SCALE after the writes");
+
+    // The beat stays offered through the start of a core reset, which is
+    // safe only with enable at 0, and is withdrawn inside it. The stalls still
+    // on their way to the counter must not count after the reset.
+    source_through_reset = 1'b1;
+    @(posedge clk);
+    #(clk_period / 8.0);
+    rst_n = 1'b0;
+    repeat (8) @(posedge clk);
+    source_hold = 1'b1;
+    source_through_reset = 1'b0;
+    repeat (20) @(posedge clk);
+    #(clk_period / 8.0);
+    rst_n = 1'b1;
+    repeat (30) @(posedge pclk);
+    if (started_total != started) begin
+      fail("a layer started with enable at 0");
+    end
+    expect_stalls_exact("after a core reset with a beat offered as it fell");
+    source_hold = 1'b0;
+    write_register(REG_CTRL, 32'd1);
+    wait_drained();
+
+    // ID again after an APB reset
+    apb_reset_assert();
+    repeat (6) @(posedge pclk);
+    apb_reset_release();
+    repeat (2) @(posedge pclk);
+    expect_register(REG_ID, ID_EXPECTED, "ID after an APB reset");
+    finish_run();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Test list
+  // ---------------------------------------------------------------------
+
+  // +test= takes one test or several with commas between them. The tests
+  // after the first start from a reset of both domains, because the bench may
+  // hold no more than twelve runs.
+  function automatic string case_of(input string name);
+    if (name == "workload" || name == "engines") return "workload";
+    if (name == "directed") return "directed";
+    if (name == "framing" || name == "status") return "framing";
+    if (name == "mask" || name == "backpressure" || name == "stalls" || name == "stall_resets" ||
+        name == "revision") return "random";
+    if (name == "scale" || name == "core_reset_even" || name == "core_reset_odd" || name == "apb_reset_even" ||
+        name == "apb_reset_odd") return "scale";
+    return "";
+  endfunction
+
+  task automatic restart();
+    @(posedge clk);
+    #(clk_period / 8.0);
+    rst_n = 1'b0;
+    apb_reset_assert();
+    repeat (8) @(posedge pclk);
+    test_mode = 1'b0;
+    source_pause = 1'b0;
+    source_through_reset = 1'b0;
+    source_hold = 1'b0;
+    source_gap_percent = 0;
+    sink_ready_percent = 100;
+    sink_stall = 0;
+    inflight_limit = 0;
+    shift_now = 5;
+    shift_next = 5;
+    shift_window = 1'b0;
+    repeat (4) @(posedge pclk);
+  endtask
+
+  task automatic run_test(input string name);
+    if (name == "workload") begin
       run_workload();
-    end else if (test_name == "directed") begin
+    end else if (name == "directed") begin
       run_directed();
-    end else if (test_name == "framing") begin
+    end else if (name == "framing") begin
       run_framing();
-    end else if (test_name == "mask") begin
+    end else if (name == "mask") begin
       run_mask();
-    end else if (test_name == "scale") begin
+    end else if (name == "scale") begin
       run_scale();
-    end else if (test_name == "backpressure") begin
+    end else if (name == "backpressure") begin
       run_backpressure();
-    end else if (test_name == "core_reset_even") begin
+    end else if (name == "core_reset_even") begin
       run_core_reset(1'b0);
-    end else if (test_name == "core_reset_odd") begin
+    end else if (name == "core_reset_odd") begin
       run_core_reset(1'b1);
-    end else if (test_name == "apb_reset_even") begin
+    end else if (name == "apb_reset_even") begin
       run_apb_reset(1'b0);
-    end else if (test_name == "apb_reset_odd") begin
+    end else if (name == "apb_reset_odd") begin
       run_apb_reset(1'b1);
-    end else if (test_name == "status") begin
+    end else if (name == "status") begin
       run_status();
-    end else if (test_name == "engines") begin
+    end else if (name == "engines") begin
       run_engines();
+    end else if (name == "stalls") begin
+      run_stalls();
+    end else if (name == "stall_resets") begin
+      run_stall_resets();
+    end else if (name == "revision") begin
+      run_revision();
     end else begin
-      fail($sformatf("unknown test %s", test_name));
+      fail($sformatf("unknown test %s", name));
     end
+  endtask
+
+  initial begin
+    string list;
+    string name;
+    int first;
+    int count;
+
+    for (int epoch = 0; epoch < 64; epoch++) begin
+      epoch_switched[epoch] = 1'b0;
+    end
+    for (int shift = 0; shift < 8; shift++) begin
+      reports_at_shift[shift] = 0;
+    end
+    list = test_name;
+    void'($value$plusargs("test=%s", list));
+    void'($value$plusargs("cases=%s", case_dir));
+    name = "";
+    for (int index = 0; index <= list.len(); index++) begin
+      if (index == list.len() || list[index] == ",") begin
+        test_list.push_back(name);
+        name = "";
+      end else begin
+        name = {name, string'(list[index])};
+      end
+    end
+    test_name = list;
+    $display("test=%s, cases from %s, clk %0.4f ns, pclk %0.1f ns", list, case_dir, clk_period, pclk_period);
+
+    foreach (test_list[entry]) begin
+      name = case_of(test_list[entry]);
+      if (name == "") begin
+        fail($sformatf("unknown test %s", test_list[entry]));
+      end
+      if (!case_first.exists(name)) begin
+        load_case(name, first, count);
+        case_first[name] = first;
+        case_count[name] = count;
+      end
+    end
+
+    foreach (test_list[entry]) begin
+      test_name = test_list[entry];
+      if (entry > 0) begin
+        restart();
+      end
+      test_start_cycle = cycle;
+      run_test(test_name);
+    end
+    $display("BENCH PASS");
+    $finish;
   end
 
 endmodule
diff --git a/tb/check/reset_x_tb.sv b/tb/check/reset_x_tb.sv
--- a/tb/check/reset_x_tb.sv
+++ b/tb/check/reset_x_tb.sv
@@ -102,9 +102,9 @@
     apb_write <= 1'b0;
   endtask
 
-  // every register, one unmapped and one unaligned address
+  // every register of revision 1.1, one unmapped and one unaligned address
   task automatic read_all();
-    for (int offset = 0; offset <= 'h28; offset += 4) begin
+    for (int offset = 0; offset <= 'h30; offset += 4) begin
       apb_transfer(1'b0, 12'(offset), '0);
     end
     apb_transfer(1'b0, 12'h100, '0);
