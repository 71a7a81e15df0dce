// Engine partition: ingest, transform, pursuit and result around two matrix buffers and two residual banks.
module chcomp_engine
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ingest beats from the top, one layer is exactly 64 beats
  input  logic ing_valid,
  output logic ing_ready,
  input  logic [127:0] ing_data,
  input  logic [SHIFT_W-1:0] cfg_shift,

  // result words to the top, 34 a layer
  output logic res_valid,
  input  logic res_ready,
  output logic [RES_W-1:0] res_data,
  output logic res_last,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  logic rst_n_reg;
  logic rst;

  logic ingest_free;
  logic ingest_buffer;
  logic ingest_write_en;
  logic [7:0] ingest_write_addr;
  logic [SAMPLE_W-1:0] ingest_write_data;
  logic layer_loaded;
  logic [SHIFT_W-1:0] layer_shift;

  logic transform_start;
  logic [SHIFT_W-1:0] transform_shift;
  logic transform_buffer;
  logic [1:0] transform_bank;
  logic transform_busy;
  logic transform_done;
  logic transform_sat;
  logic mat_rd_en;
  logic [7:0] mat_rd_addr;
  logic [SAMPLE_W-1:0] mat_rd_data;
  logic bank_wr_en;
  logic bank_wr_half;
  logic [7:0] bank_wr_addr;
  logic [63:0] bank_wr_data;

  logic pursuit_start;
  logic pursuit_buffer;
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][7:0] bank_addr;
  logic [1:0][127:0] bank_wdata;
  logic [1:0][127:0] bank_rdata;
  logic bank_release;
  logic pursuit_busy;
  logic tap_valid;
  logic [2:0] tap_index;
  logic [DELAY_W-1:0] tap_delay;
  logic [TAPS*SAMPLE_W-1:0] tap_coef;
  logic pursuit_done;
  logic pursuit_sat;
  logic [7:0] gap_max;
  logic [15:0] layer_cycles;

  logic coef_write_en;
  logic coef_write_buffer;
  logic [5:0] coef_write_addr;
  logic [SAMPLE_W-1:0] coef_write_data;
  logic magnitude_busy;
  logic send_start;
  logic result_buffer;
  logic send_done;
  logic result_read_en;
  logic [5:0] result_read_addr;
  logic [SAMPLE_W-1:0] result_read_data;

  logic [1:0][1:0] buffer_state;
  logic [1:0][SAMPLE_W-1:0] buffer_rdata;

  // reset register, the port itself in test mode
  always_ff @(posedge clk) begin
    rst_n_reg <= rst_n;
  end

  assign rst = test_mode ? ~rst_n : ~rst_n_reg;

  // units
  ingest u_ingest (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .cfg_shift(cfg_shift),
    .buffer_free(ingest_free),
    .write_en(ingest_write_en),
    .write_addr(ingest_write_addr),
    .write_data(ingest_write_data),
    .layer_loaded(layer_loaded),
    .layer_shift(layer_shift)
  );

  engine_control u_control (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ingest_buffer(ingest_buffer),
    .ingest_free(ingest_free),
    .layer_loaded(layer_loaded),
    .layer_shift(layer_shift),
    .transform_start(transform_start),
    .transform_shift(transform_shift),
    .transform_buffer(transform_buffer),
    .transform_bank(transform_bank),
    .transform_busy(transform_busy),
    .transform_done(transform_done),
    .pursuit_start(pursuit_start),
    .pursuit_buffer(pursuit_buffer),
    .pursuit_busy(pursuit_busy),
    .pursuit_release(bank_release),
    .pursuit_done(pursuit_done),
    .tap_valid(tap_valid),
    .tap_index(tap_index),
    .tap_coef(tap_coef),
    .coef_write_en(coef_write_en),
    .coef_write_buffer(coef_write_buffer),
    .coef_write_addr(coef_write_addr),
    .coef_write_data(coef_write_data),
    .magnitude_busy(magnitude_busy),
    .send_start(send_start),
    .result_buffer(result_buffer),
    .send_done(send_done),
    .buffer_state(buffer_state)
  );

  transform #(
    .LANES(LANES)
  ) u_transform (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(transform_start),
    .shift(transform_shift),
    .mat_rd_en(mat_rd_en),
    .mat_rd_addr(mat_rd_addr),
    .mat_rd_data(mat_rd_data),
    .bank_wr_en(bank_wr_en),
    .bank_wr_half(bank_wr_half),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .busy(transform_busy),
    .done(transform_done),
    .sat(transform_sat)
  );

  pursuit #(
    .LANES(LANES)
  ) u_pursuit (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(pursuit_start),
    .first_bank(pursuit_buffer),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .bank_release(bank_release),
    .busy(pursuit_busy),
    .tap_valid(tap_valid),
    .tap_index(tap_index),
    .tap_delay(tap_delay),
    .tap_coef(tap_coef),
    .done(pursuit_done),
    .sat(pursuit_sat),
    .gap_max(gap_max),
    .layer_cycles(layer_cycles)
  );

  result u_result (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .coef_write_en(coef_write_en),
    .coef_write_buffer(coef_write_buffer),
    .coef_write_addr(coef_write_addr),
    .coef_write_data(coef_write_data),
    .magnitude_busy(magnitude_busy),
    .transform_done(transform_done),
    .transform_buffer(transform_buffer),
    .transform_sat(transform_sat),
    .tap_valid(tap_valid),
    .tap_index(tap_index),
    .tap_delay(tap_delay),
    .pursuit_done(pursuit_done),
    .pursuit_buffer(pursuit_buffer),
    .pursuit_sat(pursuit_sat),
    .gap_max(gap_max),
    .layer_cycles(layer_cycles),
    .send_start(send_start),
    .send_buffer(result_buffer),
    .send_done(send_done),
    .read_en(result_read_en),
    .read_addr(result_read_addr),
    .read_data(result_read_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last)
  );

  // matrix buffers, one user each at a time
  for (genvar i = 0; i < 2; i++) begin : g_matrix
    matrix_buffer u_matrix (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .state(buffer_state[i]),
      .ingest_en(ingest_write_en & (ingest_buffer == i[0])),
      .ingest_addr(ingest_write_addr),
      .ingest_data(ingest_write_data),
      .transform_en(mat_rd_en & (transform_buffer == i[0])),
      .transform_addr(mat_rd_addr),
      .coef_en(coef_write_en & (coef_write_buffer == i[0])),
      .coef_addr(coef_write_addr),
      .coef_data(coef_write_data),
      .result_en(result_read_en & (result_buffer == i[0])),
      .result_addr(result_read_addr),
      .rdata(buffer_rdata[i])
    );
  end

  assign mat_rd_data = buffer_rdata[transform_buffer];
  assign result_read_data = buffer_rdata[result_buffer];

  // residual banks A and B, the transform writes the one of its layer
  for (genvar j = 0; j < 2; j++) begin : g_bank
    residual_bank u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .transform_owner(transform_bank[j]),
      .transform_en(bank_wr_en),
      .transform_half(bank_wr_half),
      .transform_addr(bank_wr_addr),
      .transform_data(bank_wr_data),
      .pursuit_ce(bank_ce[j]),
      .pursuit_we(bank_we[j]),
      .pursuit_addr(bank_addr[j]),
      .pursuit_data(bank_wdata[j]),
      .rdata(bank_rdata[j])
    );
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
