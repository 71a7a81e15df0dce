// One transform lane: pre-rotation by W(n r, 128), a 32-point streaming FFT in
// five delay feedback stages, then the layer's shift with rounding and 16-bit
// saturation. Samples stream in one a cycle in subband order and leave 41
// cycles later in bit-reversed order, so output k of a block is Y[bitrev5(k)].
module fft_lane
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [SHIFT_W-1:0] shift,
  input  logic [4:0] position,
  input  logic [31:0] sample,
  input  logic signed [16:0] sample_sum,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [16:0] twiddle_diff,
  input  logic signed [16:0] twiddle_sum,
  output logic [31:0] result,
  output logic saturated
);

  // pre-rotation
  logic signed [16:0] rotated_re;
  logic signed [16:0] rotated_im;
  logic signed [16:0] stage_re_0;
  logic signed [16:0] stage_im_0;
  logic [4:0] rotate_position;
  logic [4:0] stage_position_0;

  complex_multiply #(
    .DATA_W(16),
    .OUT_W(17)
  ) u_rotate (
    .clk(clk),
    .a_re(sample[31:16]),
    .a_im(sample[15:0]),
    .a_sum(sample_sum),
    .w_re(twiddle_re),
    .w_diff(twiddle_diff),
    .w_sum(twiddle_sum),
    .p_re(rotated_re),
    .p_im(rotated_im)
  );

  always_ff @(posedge clk) begin
    stage_re_0 <= rotated_re;
    stage_im_0 <= rotated_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_position <= '0;
      stage_position_0 <= '0;
    end else begin
      rotate_position <= position;
      stage_position_0 <= rotate_position;
    end
  end

  // FFT stages
  logic [4:0] position_1;
  logic [4:0] position_2;
  logic [4:0] position_3;
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] position_4;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [17:0] re_1;
  logic signed [17:0] im_1;
  logic signed [18:0] re_2;
  logic signed [18:0] im_2;
  logic signed [19:0] re_3;
  logic signed [19:0] im_3;
  logic signed [20:0] re_4;
  logic signed [20:0] im_4;
  logic signed [21:0] spectrum_re;
  logic signed [21:0] spectrum_im;

  fft_stage #(.STAGE(0)) u_stage0 (
    .clk(clk),
    .rst(rst),
    .in_position(stage_position_0),
    .in_re(stage_re_0),
    .in_im(stage_im_0),
    .out_position(position_1),
    .out_re(re_1),
    .out_im(im_1)
  );

  fft_stage #(.STAGE(1)) u_stage1 (
    .clk(clk),
    .rst(rst),
    .in_position(position_1),
    .in_re(re_1),
    .in_im(im_1),
    .out_position(position_2),
    .out_re(re_2),
    .out_im(im_2)
  );

  fft_stage #(.STAGE(2)) u_stage2 (
    .clk(clk),
    .rst(rst),
    .in_position(position_2),
    .in_re(re_2),
    .in_im(im_2),
    .out_position(position_3),
    .out_re(re_3),
    .out_im(im_3)
  );

  fft_stage #(.STAGE(3)) u_stage3 (
    .clk(clk),
    .rst(rst),
    .in_position(position_3),
    .in_re(re_3),
    .in_im(im_3),
    .out_position(position_4),
    .out_re(re_4),
    .out_im(im_4)
  );

  // The last stage (span 1) has no register of its own, because its sum and
  // difference feed the scaling directly.
  logic signed [21:0] held_re;
  logic signed [21:0] held_im;

  always_ff @(posedge clk) begin
    if (position_4[0]) begin
      held_re <= held_re - 22'(re_4);
      held_im <= held_im - 22'(im_4);
    end else begin
      held_re <= 22'(re_4);
      held_im <= 22'(im_4);
    end
  end

  always_comb begin
    if (position_4[0]) begin
      spectrum_re = held_re + 22'(re_4);
      spectrum_im = held_im + 22'(im_4);
    end else begin
      spectrum_re = held_re;
      spectrum_im = held_im;
    end
  end

  // scaling and saturation
  logic [15:0] scaled_re;
  logic [15:0] scaled_im;
  logic clipped_re;
  logic clipped_im;

  scale_saturate u_scale_re (
    .shift(shift),
    .value(spectrum_re),
    .result(scaled_re),
    .clipped(clipped_re)
  );

  scale_saturate u_scale_im (
    .shift(shift),
    .value(spectrum_im),
    .result(scaled_im),
    .clipped(clipped_im)
  );

  always_ff @(posedge clk) begin
    result <= {scaled_re, scaled_im};
    saturated <= clipped_re | clipped_im;
  end

endmodule
