// Order FIFO from dispatch to merge: one {engine, malformed} entry a layer.
module order_fifo #(
  parameter int DEPTH = 17,
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic reset,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,

  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,

  output logic [4:0] count
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic do_push;
  logic do_pop;
  logic [WIDTH-1:0] head_next;

  assign do_pop = pop & (count != 5'd0);
  assign do_push = push & (32'(count) < DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 5'd0;
    end else begin
      if (do_push) begin
        write_pointer <= (32'(write_pointer) == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
      end
      if (do_pop) begin
        read_pointer <= (32'(read_pointer) == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
      end
      count <= count + 5'(do_push) - 5'(do_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        entries[i] <= '0;
      end else if (do_push & (32'(write_pointer) == i)) begin
        entries[i] <= push_data;
      end
    end
  end

  // head registered for the long run east to the merge
  always_comb begin
    head_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (32'(read_pointer) == i) begin
        head_next = entries[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_data <= '0;
    end else begin
      head_valid <= (count != 5'd0) & ~do_pop;
      head_data <= head_next;
    end
  end

endmodule
