module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_en,
  output logic gclk
);

  // A synchronous reset needs clock edges, so the domain's reset opens the gate.
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
