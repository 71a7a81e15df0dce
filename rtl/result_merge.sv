// Result merge: takes the 34 result words of each layer in ingest order.
// The order FIFO names the engine of the next layer, and only that engine
// gets res_ready. Result buses land in one register per engine with no stage
// of their own, so res_ready is a request one cycle ahead of the capture. We
// count requests against the room left in a small output FIFO, and never ask
// for more words than the layer has, because the next word of the same
// engine belongs to a later layer.
module result_merge
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // order FIFO head
  input  logic head_valid,
  input  logic [3:0] head_data,
  output logic head_pop,

  // engine result ports
  input  logic [ENGINES-1:0] res_valid,
  output logic [ENGINES-1:0] res_ready,
  input  logic [ENGINES-1:0][RES_W-1:0] res_data,
  input  logic [ENGINES-1:0] res_last,

  // words to the quantizer
  output logic word_valid,
  input  logic word_ready,
  output logic [RES_W-1:0] word_data,
  output logic [5:0] word_index,
  output logic word_malformed
);

  localparam int DEPTH = 4;

  logic [ENGINES-1:0] captured;
  logic [ENGINES-1:0][RES_W-1:0] capture_data;
  logic [ENGINES-1:0] capture_last;

  logic active;
  logic [2:0] engine;
  logic malformed;
  logic [5:0] taken;
  logic request;
  logic arrived;
  logic [RES_W-1:0] arrived_data;
  logic arrived_last;

  logic [RES_W+6:0] entries [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic do_pop;
  logic [2:0] in_flight;

  // engine side capture, loaded only in the cycle after a request
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (reset) begin
        captured[e] <= 1'b0;
        capture_data[e] <= '0;
        capture_last[e] <= 1'b0;
      end else begin
        captured[e] <= res_valid[e] & res_ready[e];
        if (res_ready[e]) begin
          capture_data[e] <= res_data[e];
          capture_last[e] <= res_last[e];
        end
      end
    end
  end

  assign arrived = captured[engine];
  assign arrived_data = capture_data[engine];
  assign arrived_last = capture_last[engine];

  // layer from the order FIFO
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      engine <= 3'd0;
      malformed <= 1'b0;
      head_pop <= 1'b0;
    end else begin
      head_pop <= ~active & head_valid;
      if (~active & head_valid) begin
        active <= 1'b1;
        engine <= head_data[3:1];
        malformed <= head_data[0];
      end else if (arrived & arrived_last) begin
        active <= 1'b0;
      end
    end
  end

  // Words whose outcome is not yet counted: the request in this cycle and
  // the capture now waiting. Both must fit besides what is stored, and
  // together with the words already taken stay within the layer.
  assign in_flight = 3'(|res_ready) + 3'(arrived);
  assign request = active & ((taken + 6'(in_flight)) < 6'(RESULT_WORDS)) & ((count + in_flight) < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      res_ready <= '0;
      taken <= 6'd0;
    end else begin
      res_ready <= '0;
      if (~active) begin
        taken <= 6'd0;
      end else if (request) begin
        res_ready[engine] <= 1'b1;
      end
      if (arrived) begin
        taken <= taken + 6'd1;
      end
    end
  end

  // output FIFO, each word with its index in the layer
  assign do_pop = word_valid & word_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (arrived) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(arrived) - 3'(do_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        entries[i] <= '0;
      end else if (arrived & (write_pointer == 2'(i))) begin
        entries[i] <= {malformed, taken, arrived_data};
      end
    end
  end

  assign word_valid = count != 3'd0;
  assign word_data = entries[read_pointer][RES_W-1:0];
  assign word_index = entries[read_pointer][RES_W +: 6];
  assign word_malformed = entries[read_pointer][RES_W+6];

endmodule
