// Formal check of engine_control: every transform starts with the shift that
// came with its own layer.
module shift_check
  import chcomp_pkg::*;
(
  input logic clk,
  input logic layer_loaded,
  input logic [SHIFT_W-1:0] layer_shift,
  input logic transform_busy, transform_done,
  input logic pursuit_busy, pursuit_release, pursuit_done,
  input logic tap_valid,
  input logic [2:0] tap_index,
  input logic [TAPS*SAMPLE_W-1:0] tap_coef,
  input logic magnitude_busy, send_done
);

  // reset for the first two edges
  logic [1:0] reset_edges = 2'd0;
  logic rst;

  always @(posedge clk) begin
    if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  assign rst = reset_edges < 2'd2;

  // outputs of the control
  logic ingest_buffer, ingest_free;
  logic transform_start, transform_buffer;
  logic [SHIFT_W-1:0] transform_shift;
  logic [1:0] transform_bank;
  logic pursuit_start, pursuit_buffer;
  logic coef_write_en, coef_write_buffer;
  logic [5:0] coef_write_addr;
  logic [SAMPLE_W-1:0] coef_write_data;
  logic send_start, result_buffer;
  logic [1:0][1:0] buffer_state;

  engine_control u_control (
    .scan_en(1'b0),
    .*
  );

  // Ingest fills only the buffer that the control calls free.
  always @(*) begin
    assume (!layer_loaded || ingest_free || rst);
  end

  // shift of the layer in each buffer
  logic [1:0][SHIFT_W-1:0] layer_shifts;

  always @(posedge clk) begin
    if (rst) begin
      layer_shifts <= '0;
    end else if (layer_loaded) begin
      layer_shifts[ingest_buffer] <= layer_shift;
    end
  end

  always @(posedge clk) begin
    if (!rst && transform_start) begin
      assert (transform_shift == layer_shifts[transform_buffer]);
    end
  end

endmodule
