// Reset X check of the top: control outputs must be known once a reset has ended.
`timescale 1ns / 1ps

module reset_x_tb;
  import chcomp_pkg::*;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.4521 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // ports at their idle values
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ingest_valid = 1'b0;
  logic ingest_ready;
  logic [127:0] ingest_data = '0;
  logic ingest_last = 1'b0;
  logic report_valid;
  logic report_ready = 1'b1;
  logic [REPORT_W-1:0] report_data;
  logic report_last;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  chcomp dut (.*);

  string mode;
  int errors = 0;
  int core_checks = 0;
  int apb_checks = 0;
  int reads = 0;
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("reset-x: %s at %0t ps", message, $time);
    end
  endtask

  // control outputs, sampled mid-cycle in their own domain
  // scan_out is left out. The RTL ties it to 0, and in a stitched netlist it
  // shows the last flop of a chain, a data flop without a reset.
  always @(negedge clk) begin
    if (core_watch) begin
      core_checks++;
      if ($isunknown(ingest_ready)) fail($sformatf("ingest_ready is %b", ingest_ready));
      if ($isunknown(report_valid)) fail($sformatf("report_valid is %b", report_valid));
      if ($isunknown(report_last)) fail($sformatf("report_last is %b", report_last));
    end
  end

  always @(negedge pclk) begin
    if (apb_watch) begin
      apb_checks++;
      if ($isunknown(apb_ready)) fail($sformatf("apb_ready is %b", apb_ready));
      if ($isunknown(apb_slverr)) fail($sformatf("apb_slverr is %b", apb_slverr));
    end
  end

  // APB transfer, setup then access until ready
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_ready !== 1'b1 && wait_cycles < 100);
    if (apb_ready !== 1'b1) begin
      fail($sformatf("no apb_ready within 100 cycles for address 0x%03h", address));
    end else if (!write) begin
      reads++;
      $display("reset-x: read 0x%03h gives %h, slverr %b, after %0d cycles", address, apb_rdata, apb_slverr,
               wait_cycles);
      if ($isunknown(apb_rdata)) fail($sformatf("apb_rdata is %h at address 0x%03h", apb_rdata, address));
      if ($isunknown(apb_slverr)) fail($sformatf("apb_slverr is %b at address 0x%03h", apb_slverr, address));
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  // every register, one unmapped and one unaligned address
  task automatic read_all();
    for (int offset = 0; offset <= 'h28; offset += 4) begin
      apb_transfer(1'b0, 12'(offset), '0);
    end
    apb_transfer(1'b0, 12'h100, '0);
    apb_transfer(1'b0, 12'h002, '0);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("reset=%s", mode)) begin
      mode = "both";
    end
    if (mode != "both" && mode != "core" && mode != "apb") begin
      $fatal(1, "reset-x: unknown +reset=%s", mode);
    end

    // power-up: both resets over five pclk cycles, from an all-X state
    #50.0;
    @(negedge clk);
    rst_n = 1'b1;
    core_watch = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    apb_watch = 1'b1;
    repeat (50) @(negedge pclk);
    read_all();

    // The other reset stays high here, so its domain keeps running.
    if (mode == "core") begin
      apb_transfer(1'b1, 12'h000, 32'd1);
      repeat (20) @(negedge pclk);
      fork
        core_reset(60);
        begin
          repeat (10) @(negedge clk);
          apb_transfer(1'b0, 12'h00C, '0);
        end
      join
      repeat (50) @(negedge pclk);
      read_all();
    end else if (mode == "apb") begin
      apb_transfer(1'b1, 12'h000, 32'd1);
      repeat (20) @(negedge pclk);
      apb_reset(5);
      repeat (50) @(negedge pclk);
      read_all();
    end

    repeat (50) @(negedge clk);
    $display("reset-x: top, reset %s, %0d core and %0d APB samples, %0d reads", mode, core_checks,
             apb_checks, reads);
    if (errors > 0) begin
      $error("reset-x: FAIL, %0d unknown or missing values", errors);
    end else begin
      $display("reset-x: PASS");
    end
    $finish;
  end

endmodule
