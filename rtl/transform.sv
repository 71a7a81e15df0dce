// Transform of one layer from subbands to delays, written into a residual bank.
// We read every beam from the matrix buffer once per lane pass (twice with two
// lanes, four times with one) and each lane pre-rotates by its own r, so one
// half word {X[d], X[d+2]} is written per cycle. With one lane, X[d] waits 32
// cycles in the pairing buffer for X[d+2], so the passes of a beam go r = 0, 2, 1, 3.
module transform
  import chcomp_pkg::*;
#(
  // verilator lint_off VARHIDDEN
  parameter int LANES = chcomp_pkg::LANES
  // verilator lint_on VARHIDDEN
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,
  input  logic [SHIFT_W-1:0] shift,
  output logic mat_rd_en,
  output logic [7:0] mat_rd_addr,
  input  logic [31:0] mat_rd_data,
  output logic bank_wr_en,
  output logic bank_wr_half,
  output logic [7:0] bank_wr_addr,
  output logic [63:0] bank_wr_data,
  output logic busy,
  output logic done,
  output logic sat
);

  // one sample a cycle, 32 per lane pass
  localparam int SAMPLES = BEAMS * SUBBANDS * 4 / LANES;
  localparam int INDEX_W = $clog2(SAMPLES) + 1;
  localparam int PASS_W = 3 - LANES;

  // read at cycle w + 1 after start, sample at w + 4, lane result at w + 45
  localparam int LANE_LATENCY = 41;
  localparam int FIRST_WRITE = 4 + LANE_LATENCY;
  localparam int DONE_STEP = FIRST_WRITE + SAMPLES - 2;

  logic gclk;
  logic accept;

  // a start while busy is ignored
  assign accept = start & ~busy;

  clock_gate u_gate (
    .clk(clk),
    .enable(busy | start),
    .reset(rst),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // sequence
  logic [INDEX_W-1:0] step;
  logic [INDEX_W-1:0] next_read;
  logic [INDEX_W-1:0] out_index;

  assign next_read = accept ? '0 : step + 1'b1;
  assign out_index = step - INDEX_W'(FIRST_WRITE - 2);

  always_ff @(posedge gclk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy & (step == INDEX_W'(DONE_STEP));
      if (accept) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 1'b1;
        if (done) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // matrix reads, w = {beam, pass, subband}
  logic [4:0] read_subband;
  logic [2:0] read_beam;
  logic [PASS_W-1:0] read_pass;
  logic [PASS_W-1:0] pass_0;
  logic [PASS_W-1:0] pass_1;
  logic [PASS_W-1:0] pass_2;
  logic [4:0] subband_1;
  logic [4:0] subband_2;

  assign read_subband = next_read[4:0];
  assign read_pass = next_read[5 +: PASS_W];
  assign read_beam = next_read[5 + PASS_W +: 3];

  always_ff @(posedge gclk) begin
    if (rst) begin
      mat_rd_en <= 1'b0;
      mat_rd_addr <= '0;
      pass_0 <= '0;
      pass_1 <= '0;
      pass_2 <= '0;
      subband_1 <= '0;
      subband_2 <= '0;
    end else begin
      mat_rd_en <= (accept | busy) & (next_read < INDEX_W'(SAMPLES));
      mat_rd_addr <= {read_beam, read_subband};
      pass_0 <= read_pass;
      pass_1 <= pass_0;
      subband_1 <= mat_rd_addr[4:0];
      pass_2 <= pass_1;
      subband_2 <= subband_1;
    end
  end

  // sample and subband position for the lanes
  logic [31:0] sample;
  logic signed [16:0] sample_sum;
  logic [4:0] position;

  always_ff @(posedge gclk) begin
    sample <= mat_rd_data;
    sample_sum <= 17'($signed(mat_rd_data[31:16])) + 17'($signed(mat_rd_data[15:0]));
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      position <= '0;
    end else begin
      position <= subband_2;
    end
  end

  // lanes
  logic [31:0] result [LANES];
  logic [LANES-1:0] saturated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] rotation;
    logic [6:0] rotation_index;
    logic signed [15:0] rom_re;
    logic signed [15:0] rom_im;
    logic signed [15:0] twiddle_re;
    logic signed [16:0] twiddle_diff;
    logic signed [16:0] twiddle_sum;

    // pre-rotation r: r0 + 2 lane, or 0, 2, 1, 3 by pass with one lane
    if (LANES == 2) begin : g_two
      assign rotation = {1'(lane), pass_2[0]};
    end else begin : g_one
      assign rotation = {pass_2[0], pass_2[PASS_W-1]};
    end

    assign rotation_index = 7'(subband_2) * 7'(rotation);

    twiddle_rom u_rom (
      .index(rotation_index),
      .re(rom_re),
      .im(rom_im)
    );

    always_ff @(posedge gclk) begin
      twiddle_re <= rom_re;
      twiddle_diff <= 17'(rom_im) - 17'(rom_re);
      twiddle_sum <= 17'(rom_re) + 17'(rom_im);
    end

    fft_lane u_lane (
      .clk(gclk),
      .rst(rst),
      .shift(shift),
      .position(position),
      .sample(sample),
      .sample_sum(sample_sum),
      .twiddle_re(twiddle_re),
      .twiddle_diff(twiddle_diff),
      .twiddle_sum(twiddle_sum),
      .result(result[lane]),
      .saturated(saturated[lane])
    );
  end

  // bank writes, k = {beam, pass, output slot}, m = bitrev5(slot)
  logic [4:0] slot;
  logic [4:0] out_m;
  logic [PASS_W-1:0] out_pass;
  logic [2:0] out_beam;
  logic out_valid;
  logic result_valid;

  assign slot = out_index[4:0];
  assign out_pass = out_index[5 +: PASS_W];
  assign out_beam = out_index[5 + PASS_W +: 3];
  assign out_valid = busy & (out_index < INDEX_W'(SAMPLES));

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      out_m[bit_index] = slot[4 - bit_index];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      result_valid <= 1'b0;
      bank_wr_en <= 1'b0;
      bank_wr_half <= 1'b0;
      bank_wr_addr <= '0;
      sat <= 1'b0;
    end else begin
      result_valid <= out_valid;
      bank_wr_en <= out_valid & ((LANES == 2) | out_pass[0]);
      bank_wr_half <= out_beam[2];
      bank_wr_addr <= {out_m, out_pass[PASS_W-1], out_beam[1:0]};
      if (accept) begin
        sat <= 1'b0;
      end else if (result_valid & (|saturated)) begin
        sat <= 1'b1;
      end
    end
  end

  if (LANES == 2) begin : g_pair_lanes
    assign bank_wr_data = {result[0], result[1]};
  end else begin : g_pair_buffer
    // X[d] of r = 0 or 1 waits here for X[d + 2] of the next pass
    logic [31:0] held [SUBBANDS];

    always_ff @(posedge gclk) begin
      held[0] <= result[0];
      for (int k = 1; k < SUBBANDS; k++) begin
        held[k] <= held[k-1];
      end
    end

    assign bank_wr_data = {held[SUBBANDS-1], result[0]};
  end

endmodule
