// Reset X check of one engine: control outputs must be known once its reset has ended.
`timescale 1ns / 1ps

module reset_x_engine_tb;
  import chcomp_pkg::*;

  logic clk = 1'b0;

  always #0.4521 clk = ~clk;

  // ports at their idle values
  logic rst_n = 1'b0;
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [127:0] ing_data = '0;
  logic [SHIFT_W-1:0] cfg_shift = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [RES_W-1:0] res_data;
  logic res_last;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [ENGINE_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_CHAINS-1:0] scan_out;

  chcomp_engine dut (.*);

  int errors = 0;
  int checks = 0;
  bit watch = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("reset-x: %s at %0t ps", message, $time);
    end
  endtask

  always @(negedge clk) begin
    if (watch) begin
      checks++;
      if ($isunknown(ing_ready)) fail($sformatf("ing_ready is %b", ing_ready));
      if ($isunknown(res_valid)) fail($sformatf("res_valid is %b", res_valid));
      if ($isunknown(res_last)) fail($sformatf("res_last is %b", res_last));
    end
  end

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    watch = 1'b1;
    repeat (50) @(negedge clk);

    // A second reset from a running state must leave the outputs known as well.
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(negedge clk);

    $display("reset-x: engine, %0d samples", checks);
    if (errors > 0) begin
      $error("reset-x: FAIL, %0d unknown values", errors);
    end else begin
      $display("reset-x: PASS");
    end
    $finish;
  end

endmodule
