// Pursuit lane: kernel product, residual update and the partial squares of one value a cycle.
module pursuit_lane (
  input  logic clk,

  // product stages, two cycles ahead of the sample
  input  logic [31:0] kernel,
  input  logic [31:0] coef,

  // residual stage
  input  logic [31:0] sample,
  output logic [31:0] residual,
  output logic saturated,

  // square partials, one cycle after the residual
  output logic signed [23:0] i_high,
  output logic signed [21:0] i_low,
  output logic signed [23:0] q_high,
  output logic signed [21:0] q_low
);

  // Every 16x16 product is split on its second operand into a signed high byte and an
  // unsigned low byte, so a stage holds a 16x8 array and the shifted sum comes one stage later.

  // kernel product, byte partials
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;
  logic signed [7:0] kernel_i_high;
  logic signed [7:0] kernel_q_high;
  logic signed [8:0] kernel_i_low;
  logic signed [8:0] kernel_q_low;
  logic signed [24:0] real_high;
  logic signed [24:0] real_low;
  logic signed [24:0] imag_high;
  logic signed [24:0] imag_low;

  assign coef_i = coef[31:16];
  assign coef_q = coef[15:0];
  assign kernel_i_high = kernel[31:24];
  assign kernel_q_high = kernel[15:8];
  assign kernel_i_low = {1'b0, kernel[23:16]};
  assign kernel_q_low = {1'b0, kernel[7:0]};

  always_ff @(posedge clk) begin
    real_high <= coef_i * kernel_i_high - coef_q * kernel_q_high;
    real_low <= coef_i * kernel_i_low - coef_q * kernel_q_low;
    imag_high <= coef_i * kernel_q_high + coef_q * kernel_i_high;
    imag_low <= coef_i * kernel_q_low + coef_q * kernel_i_low;
  end

  // kernel product, sum and rnd14
  // The rounded product is at most 2^16 in magnitude, so bits [31:14] hold it and the low bits only carry.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] real_sum;
  logic signed [31:0] imag_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [17:0] product_i;
  logic signed [17:0] product_q;

  assign real_sum = (32'(real_high) <<< 8) + 32'(real_low) + 32'sd8192;
  assign imag_sum = (32'(imag_high) <<< 8) + 32'(imag_low) + 32'sd8192;

  always_ff @(posedge clk) begin
    product_i <= real_sum[31:14];
    product_q <= imag_sum[31:14];
  end

  // residual update with sat16
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [18:0] diff_i;
  logic signed [18:0] diff_q;
  logic overflow_i;
  logic overflow_q;
  logic [15:0] clamp_i;
  logic [15:0] clamp_q;

  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];
  assign diff_i = 19'(sample_i) - 19'(product_i);
  assign diff_q = 19'(sample_q) - 19'(product_q);
  assign overflow_i = diff_i[18:15] != 4'b0000 && diff_i[18:15] != 4'b1111;
  assign overflow_q = diff_q[18:15] != 4'b0000 && diff_q[18:15] != 4'b1111;
  assign clamp_i = diff_i[18] ? 16'h8000 : 16'h7fff;
  assign clamp_q = diff_q[18] ? 16'h8000 : 16'h7fff;

  always_ff @(posedge clk) begin
    residual[31:16] <= overflow_i ? clamp_i : diff_i[15:0];
    residual[15:0] <= overflow_q ? clamp_q : diff_q[15:0];
    saturated <= overflow_i | overflow_q;
  end

  // square partials
  // Bits [1:0] of x * x[7:0] are {0, x[0]}, so we keep only bits [23:2] and the energy sum takes x[0]
  // from the residual history.
  logic signed [15:0] residual_i;
  logic signed [15:0] residual_q;

  assign residual_i = residual[31:16];
  assign residual_q = residual[15:0];

  always_ff @(posedge clk) begin
    i_high <= residual_i * $signed(residual_i[15:8]);
    q_high <= residual_q * $signed(residual_q[15:8]);
    i_low <= 22'(24'(residual_i * $signed({1'b0, residual_i[7:0]})) >>> 2);
    q_low <= 22'(24'(residual_q * $signed({1'b0, residual_q[7:0]})) >>> 2);
  end

endmodule
