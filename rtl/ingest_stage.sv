// Ingest bus stage at one engine pair.
// Every stage is a skid buffer, so the ready path ends at each stage. A beat
// for the stage's own pair is shown to its engine, and any other beat goes on
// east. The engine's ready comes back through a register, so we learn of a
// transfer one cycle late and drop valid in that cycle to avoid a second one.
module ingest_stage
  import chcomp_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic clk,
  input  logic reset,

  // from the west
  input  logic in_valid,
  output logic in_ready,
  input  logic [2:0] in_engine,
  input  logic [SHIFT_W-1:0] in_shift,
  input  logic [127:0] in_data,

  // to the east
  output logic out_valid,
  input  logic out_ready,
  output logic [2:0] out_engine,
  output logic [SHIFT_W-1:0] out_shift,
  output logic [127:0] out_data,

  // engine ports of the pair
  output logic [1:0] ing_valid,
  input  logic [1:0] ing_ready
);

  localparam int WIDTH = 3 + SHIFT_W + 128;

  logic held_valid;
  logic held_ready;
  logic [WIDTH-1:0] held;
  logic local_beat;
  logic [1:0] shown;
  logic [1:0] accepted;
  logic [1:0] taken;

  skid_buffer #(
    .WIDTH(WIDTH)
  ) u_buffer (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_engine, in_shift, in_data}),
    .out_valid(held_valid),
    .out_ready(held_ready),
    .out_data(held)
  );

  assign out_engine = held[WIDTH-1 -: 3];
  assign out_shift = held[128 +: SHIFT_W];
  assign out_data = held[127:0];

  assign local_beat = out_engine[2:1] == PAIR[1:0];

  // engine side registers
  always_ff @(posedge clk) begin
    if (reset) begin
      shown <= 2'b00;
      accepted <= 2'b00;
    end else begin
      shown <= ing_valid;
      accepted <= ing_ready;
    end
  end

  assign taken = shown & accepted;

  assign ing_valid[0] = held_valid & local_beat & ~out_engine[0] & ~taken[0];
  assign ing_valid[1] = held_valid & local_beat & out_engine[0] & ~taken[1];

  // pass on or wait for the engine
  assign out_valid = held_valid & ~local_beat;
  assign held_ready = local_beat ? |taken : out_ready;

endmodule
