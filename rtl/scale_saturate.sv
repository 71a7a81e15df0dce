// Rounding right shift of one spectrum component and saturation to 16 bits.
module scale_saturate
  import chcomp_pkg::*;
(
  input  logic [SHIFT_W-1:0] shift,
  input  logic signed [21:0] value,
  output logic [15:0] result,
  output logic clipped
);

  logic signed [22:0] bias;
  logic signed [22:0] shifted;

  // half an output step, none at shift 0
  always_comb begin
    if (shift == '0) begin
      bias = '0;
    end else begin
      bias = 23'sd1 <<< (shift - 1'b1);
    end
  end

  assign shifted = (23'(value) + bias) >>> shift;

  always_comb begin
    if (shifted > 23'sd32767) begin
      result = 16'h7FFF;
      clipped = 1'b1;
    end else if (shifted < -23'sd32768) begin
      result = 16'h8000;
      clipped = 1'b1;
    end else begin
      result = shifted[15:0];
      clipped = 1'b0;
    end
  end

endmodule
