// Two-entry register stage with a registered ready.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic take;
  logic drain;

  assign in_ready = ~spare_valid;
  assign take = in_valid & ~spare_valid;
  assign drain = ~out_valid | out_ready;

  // main register, loaded from the spare entry first
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (drain) begin
      out_valid <= spare_valid | take;
    end
  end

  // Data registers load whether or not the input is valid, which keeps the
  // valid input out of the wide enables.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_data <= '0;
    end else if (drain) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare entry catches a beat that arrives while the output is held
  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else if (drain) begin
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_data <= '0;
    end else if (~drain & ~spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
