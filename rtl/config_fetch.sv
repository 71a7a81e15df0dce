// Core side of the configuration fetch.
// A four-phase request to the pclk domain when the core leaves reset and,
// after a write, at the next layer boundary. The held copy in pclk is stable
// while the acknowledge is high, so we load it on the synchronized acknowledge.
module config_fetch
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // from dispatch
  input  logic idle,

  // pclk side
  input  logic pending,
  output logic fetch_req,
  input  logic fetch_ack,
  input  logic held_enable,
  input  logic [ENGINES-1:0] held_mask,
  input  logic [SHIFT_W-1:0] held_shift,

  // fetched configuration
  output logic fetched,
  output logic enable,
  output logic [ENGINES-1:0] mask,
  output logic [SHIFT_W-1:0] shift,
  output logic load
);

  logic pending_sync;
  logic ack_sync;
  logic [1:0] settle;

  synchronizer u_pending_sync (
    .clk(clk),
    .reset(reset),
    .d(pending),
    .q(pending_sync)
  );

  synchronizer u_ack_sync (
    .clk(clk),
    .reset(reset),
    .d(fetch_ack),
    .q(ack_sync)
  );

  // The synchronizers restart at 0 with reset, so we give them time to show
  // an acknowledge that is still high from a fetch cut short by the reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign load = fetch_req & ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_req <= 1'b0;
    end else if (fetch_req) begin
      fetch_req <= ~ack_sync;
    end else if ((settle == 2'd3) & ~ack_sync & idle & (pending_sync | ~fetched)) begin
      fetch_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetched <= 1'b0;
      enable <= 1'b0;
      mask <= '0;
      shift <= '0;
    end else if (load) begin
      fetched <= 1'b1;
      enable <= held_enable;
      mask <= held_mask;
      shift <= held_shift;
    end
  end

endmodule
