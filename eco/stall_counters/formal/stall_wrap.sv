// Formal check of the stall counter of release 1.1 (Interface, Registers:
// INGEST_STALLS and REPORT_STALLS wrap at 2^32). The counter starts from any
// value, so the proof reaches the wrap that a simulation never does: each
// cycle the count steps by the stall seen STAGES + 1 cycles earlier, modulo
// 2^32, and a core reset clears it.
module stall_wrap #(
  parameter int STAGES = 1
) (
  input logic clk,
  input logic reset,
  input logic stall
);

  logic [31:0] count;

  stall_counter #(
    .STAGES(STAGES)
  ) u_counter (
    .clk(clk),
    .reset(reset),
    .stall(stall),
    .count(count)
  );

  // The check's own account of the stall on its way to the counter: the
  // stall of STAGES cycles ago, or none within STAGES cycles of a reset.
  logic [STAGES-1:0] seen;
  logic [STAGES:0] since_reset = '0;
  logic [31:0] last_count;
  logic last_reset;
  logic last_step;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    seen <= STAGES'({seen, stall}) & {STAGES{~reset}};
    since_reset <= reset ? '0 : (since_reset == '1 ? since_reset : since_reset + 1'b1);
    last_count <= count;
    last_reset <= reset;
    last_step <= seen[STAGES-1] & ~reset;
    started <= 1'b1;
  end

  logic [32:0] next_count;
  assign next_count = {1'b0, last_count} + 33'(last_step);

  always_comb begin
    if (started && last_reset) begin
      assert (count == 32'd0);
    end
    if (started && !last_reset && since_reset > STAGES) begin
      assert (count == next_count[31:0]);
    end
    // the wrap itself: all ones and a stall give zero
    if (started && !last_reset && last_count == 32'hFFFF_FFFF && last_step && since_reset > STAGES) begin
      assert (count == 32'd0);
    end
  end

  // The wrap is reached within the check.
  always_comb begin
    cover (started && !last_reset && last_count == 32'hFFFF_FFFF && count == 32'd0);
  end

endmodule
