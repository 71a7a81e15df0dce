// Core status registers and the core side of the status handshake.
module status_bridge
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // events
  input  logic fetched,
  input  logic layer_started,
  input  logic sent,
  input  logic sent_malformed,
  input  logic sent_saturated,
  input  logic [7:0] sent_gap,
  input  logic [15:0] sent_cycles,

  // pclk side
  input  logic status_req,
  input  logic [3:0] status_index,
  output logic status_ack,
  output logic [31:0] status_data,
  output logic core_alive
);

  logic req_sync;
  logic [31:0] layers_in;
  logic [31:0] layers_out;
  logic [31:0] malformed_count;
  logic [31:0] saturated_count;
  logic [7:0] loop_max;
  logic [15:0] layer_max;
  logic in_flight;
  logic [31:0] selected;

  synchronizer u_req_sync (
    .clk(clk),
    .reset(reset),
    .d(status_req),
    .q(req_sync)
  );

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      layers_in <= 32'd0;
      layers_out <= 32'd0;
      malformed_count <= 32'd0;
      saturated_count <= 32'd0;
      loop_max <= 8'd0;
      layer_max <= 16'd0;
      in_flight <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (layer_started) begin
        layers_in <= layers_in + 32'd1;
      end
      if (sent) begin
        layers_out <= layers_out + 32'd1;
        malformed_count <= malformed_count + 32'(sent_malformed);
        saturated_count <= saturated_count + 32'(sent_saturated);
        if (sent_gap > loop_max) begin
          loop_max <= sent_gap;
        end
        if (sent_cycles > layer_max) begin
          layer_max <= sent_cycles;
        end
      end
      in_flight <= layers_in != layers_out;
    end
  end

  always_comb begin
    case (status_index)
      4'd3: selected = {30'd0, in_flight, fetched};
      4'd4: selected = layers_in;
      4'd5: selected = layers_out;
      4'd6: selected = malformed_count;
      4'd7: selected = saturated_count;
      4'd8: selected = 32'(loop_max);
      4'd9: selected = 32'(layer_max);
      default: selected = 32'd0;
    endcase
  end

  // answer: the data is loaded with the acknowledge and held until it falls
  always_ff @(posedge clk) begin
    if (reset) begin
      status_ack <= 1'b0;
      status_data <= 32'd0;
    end else if (req_sync & ~status_ack) begin
      status_ack <= 1'b1;
      status_data <= selected;
    end else if (~req_sync) begin
      status_ack <= 1'b0;
    end
  end

endmodule
