module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // two stages, no reset of their own
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan controls the reset directly from the port. Both terms are kept as
  // nets of their own, so that test_mode = 0 holds the port's term at 0 in
  // timing and crossing analysis. As a plain mux, synthesis adds a consensus
  // term through which the raw port still reaches every reset.
  (* keep *) logic port_term;
  (* keep *) logic sync_term;
  assign port_term = test_mode & rst_n_in;
  assign sync_term = ~test_mode & stage2;
  assign rst_n_out = port_term | sync_term;

endmodule
