// Framing and dispatch of the ingest stream at the west edge.
// Beats are framed as they cross the port: we count them, close a layer on
// ingest_last or on beat 64, and tag each beat with its engine and shift. A
// layer closed early is padded with zero beats behind the input register. The
// next engine follows the rotation over the fetched mask, and every closed
// layer pushes {engine, malformed} into the order FIFO.
module ingest_dispatch
  import chcomp_pkg::*;
#(
  parameter int ORDER_DEPTH = 17
) (
  input  logic clk,
  input  logic reset,

  // ingest port
  input  logic ingest_valid,
  output logic ingest_ready,
  input  logic [127:0] ingest_data,
  input  logic ingest_last,

  // fetched configuration, changing in the cycle after load
  input  logic fetched,
  input  logic enable,
  input  logic [ENGINES-1:0] mask,
  input  logic [SHIFT_W-1:0] shift,
  input  logic load,

  // bus toward the first engine pair
  output logic bus_valid,
  input  logic bus_ready,
  output logic [2:0] bus_engine,
  output logic [SHIFT_W-1:0] bus_shift,
  output logic [127:0] bus_data,

  // order FIFO
  input  logic [4:0] order_count,
  output logic order_push,
  output logic [3:0] order_data,

  // status
  output logic idle,
  output logic layer_started
);

  localparam int WIDTH = 128 + 3 + SHIFT_W + 6;

  logic allow;
  logic accept;
  logic [5:0] beat_index;
  logic [5:0] beat_index_next;
  logic first;
  logic closing;
  logic early;
  logic malformed;
  logic [2:0] layer_engine;
  logic [SHIFT_W-1:0] layer_shift;
  logic [2:0] beat_engine;
  logic [SHIFT_W-1:0] beat_shift;
  logic [5:0] zeros;
  logic [2:0] last_engine;
  logic [2:0] next_engine;
  logic [2:0] rotation;
  logic fill_pending;
  logic fill_pending_next;
  logic fill_done;
  logic room;
  logic start_ok;

  logic skid_ready;
  logic held_valid;
  logic held_ready;
  logic [WIDTH-1:0] held;
  logic filling;
  logic [5:0] fill_count;
  logic [2:0] fill_engine;
  logic [SHIFT_W-1:0] fill_shift;

  // port framing
  assign ingest_ready = allow & skid_ready;
  assign accept = ingest_valid & ingest_ready;

  assign first = beat_index == 6'd0;
  assign closing = ingest_last | (beat_index == 6'd63);
  assign early = ingest_last & (beat_index != 6'd63);
  assign malformed = early | ((beat_index == 6'd63) & ~ingest_last);
  assign beat_engine = first ? next_engine : layer_engine;
  assign beat_shift = first ? shift : layer_shift;
  assign zeros = early ? 6'd63 - beat_index : 6'd0;

  always_comb begin
    beat_index_next = beat_index;
    if (accept) begin
      beat_index_next = closing ? 6'd0 : beat_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= 6'd0;
      layer_engine <= 3'd0;
      layer_shift <= '0;
    end else begin
      beat_index <= beat_index_next;
      if (accept & first) begin
        layer_engine <= next_engine;
        layer_shift <= shift;
      end
    end
  end

  // Rotation over the mask, from the engine after the last one used. It
  // trails the last engine by a cycle, which is harmless because first beats
  // are at least 64 cycles apart.
  always_comb begin
    rotation = last_engine + 3'd1;
    for (int i = 7; i >= 0; i--) begin
      if (mask[3'(last_engine + 3'(i + 1))]) begin
        rotation = 3'(last_engine + 3'(i + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_engine <= 3'd7;
      next_engine <= 3'd0;
    end else begin
      if (accept & first) begin
        last_engine <= next_engine;
      end
      next_engine <= rotation;
    end
  end

  // order FIFO entry when the layer closes
  always_ff @(posedge clk) begin
    if (reset) begin
      order_push <= 1'b0;
      order_data <= 4'd0;
      layer_started <= 1'b0;
    end else begin
      order_push <= accept & closing;
      order_data <= {beat_engine, malformed};
      layer_started <= accept & first;
    end
  end

  // A new layer needs a free order entry for its close, counting the push
  // still in the register and one made in this cycle. No layer starts in the
  // cycle after a fetch, while the rotation still follows the old mask.
  assign room = (32'(order_count) + 32'(order_push) + 32'(accept & closing)) < ORDER_DEPTH;
  assign start_ok = fetched & enable & (|mask) & room & ~load;

  assign fill_pending_next = (fill_pending & ~fill_done) | (accept & early);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pending <= 1'b0;
      allow <= 1'b0;
    end else begin
      fill_pending <= fill_pending_next;
      allow <= ~fill_pending_next & ((beat_index_next != 6'd0) | start_ok);
    end
  end

  assign idle = first;

  // input register
  skid_buffer #(
    .WIDTH(WIDTH)
  ) u_input (
    .clk(clk),
    .reset(reset),
    .in_valid(ingest_valid & allow),
    .in_ready(skid_ready),
    .in_data({zeros, beat_engine, beat_shift, ingest_data}),
    .out_valid(held_valid),
    .out_ready(held_ready),
    .out_data(held)
  );

  // zero fill behind an early last
  assign bus_valid = filling | held_valid;
  assign held_ready = ~filling & bus_ready;
  assign bus_engine = filling ? fill_engine : held[128 + SHIFT_W +: 3];
  assign bus_shift = filling ? fill_shift : held[128 +: SHIFT_W];
  assign bus_data = filling ? 128'd0 : held[127:0];

  assign fill_done = filling & bus_ready & (fill_count == 6'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      filling <= 1'b0;
      fill_count <= 6'd0;
      fill_engine <= 3'd0;
      fill_shift <= '0;
    end else if (filling) begin
      if (bus_ready) begin
        fill_count <= fill_count - 6'd1;
        filling <= fill_count != 6'd1;
      end
    end else if (held_valid & bus_ready & (held[WIDTH-1 -: 6] != 6'd0)) begin
      filling <= 1'b1;
      fill_count <= held[WIDTH-1 -: 6];
      fill_engine <= held[128 + SHIFT_W +: 3];
      fill_shift <= held[128 +: SHIFT_W];
    end
  end

endmodule
