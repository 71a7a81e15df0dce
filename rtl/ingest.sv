// Ingest gearbox of the engine.
// A 128-bit beat is taken at most every fourth cycle and its four samples are
// written to the free matrix buffer on the next four cycles. The beat counter
// stops the port after 64 beats, and the layer is handed over with its shift
// once the last sample is on the buffer's pins.
module ingest
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // engine ports
  input  logic ing_valid,
  output logic ing_ready,
  input  logic [127:0] ing_data,
  input  logic [SHIFT_W-1:0] cfg_shift,

  // matrix buffer selected by the control
  input  logic buffer_free,
  output logic write_en,
  output logic [7:0] write_addr,
  output logic [SAMPLE_W-1:0] write_data,

  // hand-over of a full buffer
  output logic layer_loaded,
  output logic [SHIFT_W-1:0] layer_shift
);

  logic gclk;
  logic gate_enable;

  logic [127:0] beat_data;
  logic [SHIFT_W-1:0] beat_shift;
  logic beat_taken;
  logic [2:0] lane_busy;
  logic [1:0] cooldown;
  logic [6:0] beat_count;
  logic [5:0] gear_beat;
  logic [5:0] beat_index;
  logic [1:0] lane;
  logic lane_active;
  logic can_take;
  logic last_write;

  // clock gate, open while a layer can move
  assign gate_enable = buffer_free | ing_ready | beat_taken | (|lane_busy) | write_en | (|cooldown);

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .reset(rst),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // port registers, loaded only in a ready cycle
  always_ff @(posedge gclk) begin
    if (ing_ready) begin
      beat_data <= ing_data;
      beat_shift <= cfg_shift;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= ing_valid & ing_ready;
    end
  end

  // ready cadence, one cycle in four at most
  assign can_take = buffer_free & ~beat_count[6];

  always_ff @(posedge gclk) begin
    if (rst) begin
      ing_ready <= 1'b0;
      cooldown <= 2'd0;
    end else begin
      ing_ready <= can_take & ~ing_ready & (cooldown <= 2'd1);
      if (ing_ready) begin
        cooldown <= 2'd3;
      end else if (cooldown != 2'd0) begin
        cooldown <= cooldown - 2'd1;
      end
    end
  end

  // beats of the layer
  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_count <= 7'd0;
    end else if (layer_loaded) begin
      beat_count <= 7'd0;
    end else if (beat_taken) begin
      beat_count <= beat_count + 7'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_taken) begin
      gear_beat <= beat_count[5:0];
    end
  end

  // shift travels with the first beat
  always_ff @(posedge gclk) begin
    if (rst) begin
      layer_shift <= '0;
    end else if (beat_taken & (beat_count == 7'd0)) begin
      layer_shift <= beat_shift;
    end
  end

  // gearbox lanes 1 to 3 follow the beat
  always_ff @(posedge gclk) begin
    if (rst) begin
      lane_busy <= 3'b000;
    end else begin
      lane_busy <= {lane_busy[1:0], beat_taken};
    end
  end

  assign lane_active = beat_taken | (|lane_busy);
  assign beat_index = beat_taken ? beat_count[5:0] : gear_beat;

  always_comb begin
    lane = 2'd0;
    if (lane_busy[0]) begin
      lane = 2'd1;
    end
    if (lane_busy[1]) begin
      lane = 2'd2;
    end
    if (lane_busy[2]) begin
      lane = 2'd3;
    end
  end

  // sample write, address {beam, subband}
  always_ff @(posedge gclk) begin
    if (rst) begin
      write_en <= 1'b0;
      last_write <= 1'b0;
    end else begin
      write_en <= lane_active;
      last_write <= lane_busy[2] & (gear_beat == 6'd63);
    end
  end

  always_ff @(posedge gclk) begin
    if (lane_active) begin
      write_addr <= {beat_index[0], lane, beat_index[5:1]};
      write_data <= beat_data[SAMPLE_W*lane +: SAMPLE_W];
    end
  end

  assign layer_loaded = last_write;

endmodule
