// Complex product a * w with rnd14 on each component, in three real products
// (k1 = wr (ar + ai), k2 = ar (wi - wr), k3 = ai (wr + wi), so re = k1 - k3 and
// im = k1 + k2). The caller registers ar + ai and the twiddle sums beforehand,
// so the products alone fill the first cycle and the sums and rounding the next.
module complex_multiply #(
  parameter int DATA_W = 16,
  parameter int OUT_W = 17
) (
  input  logic clk,
  input  logic signed [DATA_W-1:0] a_re,
  input  logic signed [DATA_W-1:0] a_im,
  input  logic signed [DATA_W:0] a_sum,
  input  logic signed [15:0] w_re,
  input  logic signed [16:0] w_diff,
  input  logic signed [16:0] w_sum,
  output logic signed [OUT_W-1:0] p_re,
  output logic signed [OUT_W-1:0] p_im
);

  localparam int PRODUCT_W = DATA_W + 17;
  localparam int FULL_W = DATA_W + 18;

  logic signed [PRODUCT_W-1:0] k1;
  logic signed [PRODUCT_W-1:0] k2;
  logic signed [PRODUCT_W-1:0] k3;

  always_ff @(posedge clk) begin
    k1 <= PRODUCT_W'(a_sum * w_re);
    k2 <= PRODUCT_W'(a_re * w_diff);
    k3 <= PRODUCT_W'(a_im * w_sum);
  end

  // sums and rnd14
  // verilator lint_off UNUSEDSIGNAL
  logic signed [FULL_W-1:0] rounded_re;
  logic signed [FULL_W-1:0] rounded_im;
  // verilator lint_on UNUSEDSIGNAL

  assign rounded_re = (FULL_W'(k1) - FULL_W'(k3) + FULL_W'(8192)) >>> 14;
  assign rounded_im = (FULL_W'(k1) + FULL_W'(k2) + FULL_W'(8192)) >>> 14;
  assign p_re = rounded_re[OUT_W-1:0];
  assign p_im = rounded_im[OUT_W-1:0];

endmodule
