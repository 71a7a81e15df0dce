// Scan shift of the placed top with its eight engine netlists, in shift mode at 100 MHz.
`timescale 1ns / 1ps

module scan_shift_top_tb;

  // Both clocks run in phase in shift mode.
  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic ingest_valid = 1'b0;
  logic ingest_ready;
  logic [127:0] ingest_data = '0;
  logic ingest_last = 1'b0;
  logic report_valid;
  logic report_ready = 1'b0;
  logic [63:0] report_data;
  logic report_last;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [33:0] scan_in;
  logic [33:0] scan_out;

  chcomp dut (
    .clk(clk),
    .pclk(clk),
    .*
  );

  scan_shift_check #(.CHAINS(34)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
