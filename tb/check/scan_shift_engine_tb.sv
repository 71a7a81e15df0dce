// Scan shift of the placed engine netlist, in shift mode at 100 MHz.
`timescale 1ns / 1ps

module scan_shift_engine_tb;

  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  logic rst_n = 1'b1;
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [127:0] ing_data = '0;
  logic [2:0] cfg_shift = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic res_last;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  chcomp_engine dut (.*);

  scan_shift_check #(.CHAINS(4)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
