// Layer and pass control of the engine.
// Layer k of the engine lives in matrix buffer k%2 and residual bank k%2, so
// one pointer per step (ingest, transform, pursuit, result) walks the buffers
// in turn and each buffer carries a state that says which unit owns its port.
// The control starts the transform and pursuit, writes each tap's eight
// coefficients into the layer's matrix buffer and hands finished layers to
// the result unit.
module engine_control
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // ingest
  output logic ingest_buffer,
  output logic ingest_free,
  input  logic layer_loaded,
  input  logic [SHIFT_W-1:0] layer_shift,

  // transform
  output logic transform_start,
  output logic [SHIFT_W-1:0] transform_shift,
  output logic transform_buffer,
  output logic [1:0] transform_bank,
  input  logic transform_busy,
  input  logic transform_done,

  // pursuit
  output logic pursuit_start,
  output logic pursuit_buffer,
  input  logic pursuit_busy,
  input  logic pursuit_release,
  input  logic pursuit_done,
  input  logic tap_valid,
  input  logic [2:0] tap_index,
  input  logic [TAPS*SAMPLE_W-1:0] tap_coef,

  // coefficient writes into the matrix buffer
  output logic coef_write_en,
  output logic coef_write_buffer,
  output logic [5:0] coef_write_addr,
  output logic [SAMPLE_W-1:0] coef_write_data,

  // result
  input  logic magnitude_busy,
  output logic send_start,
  output logic result_buffer,
  input  logic send_done,

  // owner of each matrix buffer port
  output logic [1:0][1:0] buffer_state
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_TRANSFORM = 2'd1;
  localparam logic [1:0] STATE_PURSUIT = 2'd2;
  localparam logic [1:0] STATE_RESULT = 2'd3;

  logic gclk;
  logic gate_enable;

  logic transform_active;
  logic release_wait;
  logic pursuit_active;
  logic sending;
  logic finish_pending;
  logic finish_buffer;
  logic [1:0][SHIFT_W-1:0] buffer_shift;

  logic transform_go;
  logic pursuit_go;
  logic result_go;
  logic finish_go;

  logic coef_pending;
  logic coef_writing;
  logic [2:0] coef_tap;
  logic coef_buffer;
  logic [2:0] coef_beam;
  logic [TAPS*SAMPLE_W-1:0] coef_hold;
  logic coef_busy;

  // start and hand-over conditions
  assign transform_go = (buffer_state[transform_buffer] == STATE_TRANSFORM) & ~transform_active & ~transform_busy & ~release_wait;
  assign pursuit_go = (buffer_state[pursuit_buffer] == STATE_PURSUIT) & ~pursuit_active & ~pursuit_busy;
  assign result_go = (buffer_state[result_buffer] == STATE_RESULT) & ~sending;
  assign coef_busy = coef_pending | coef_writing | coef_write_en;
  assign finish_go = finish_pending & ~coef_busy & ~magnitude_busy;

  // clock gate, open on any event or pending step
  assign gate_enable = layer_loaded | transform_done | pursuit_release | pursuit_done | tap_valid | send_done
                     | transform_go | pursuit_go | result_go | finish_pending
                     | transform_start | pursuit_start | send_start | coef_busy;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .reset(rst),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // ingest pointer and shift per buffer
  always_ff @(posedge gclk) begin
    if (rst) begin
      ingest_buffer <= 1'b0;
      buffer_shift <= '0;
    end else if (layer_loaded) begin
      ingest_buffer <= ~ingest_buffer;
      buffer_shift[ingest_buffer] <= layer_shift;
    end
  end

  assign ingest_free = (buffer_state[ingest_buffer] == STATE_FREE);

  // buffer states
  always_ff @(posedge gclk) begin
    if (rst) begin
      buffer_state <= {STATE_FREE, STATE_FREE};
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (layer_loaded & (ingest_buffer == i[0])) begin
          buffer_state[i] <= STATE_TRANSFORM;
        end
        if (transform_done & (transform_buffer == i[0])) begin
          buffer_state[i] <= STATE_PURSUIT;
        end
        if (finish_go & (finish_buffer == i[0])) begin
          buffer_state[i] <= STATE_RESULT;
        end
        if (send_done & (result_buffer == i[0])) begin
          buffer_state[i] <= STATE_FREE;
        end
      end
    end
  end

  // transform start, after the previous pursuit has released this bank
  always_ff @(posedge gclk) begin
    if (rst) begin
      transform_start <= 1'b0;
      transform_active <= 1'b0;
      release_wait <= 1'b0;
      transform_buffer <= 1'b0;
      transform_shift <= '0;
      transform_bank <= 2'b00;
    end else begin
      transform_start <= transform_go;
      if (transform_go) begin
        transform_active <= 1'b1;
        transform_shift <= buffer_shift[transform_buffer];
        transform_bank <= transform_buffer ? 2'b10 : 2'b01;
      end else if (transform_done) begin
        transform_active <= 1'b0;
        transform_bank <= 2'b00;
        transform_buffer <= ~transform_buffer;
      end
      if (transform_go) begin
        release_wait <= 1'b1;
      end else if (pursuit_release) begin
        release_wait <= 1'b0;
      end
    end
  end


  // pursuit start, first bank is the layer's own
  always_ff @(posedge gclk) begin
    if (rst) begin
      pursuit_start <= 1'b0;
      pursuit_active <= 1'b0;
      pursuit_buffer <= 1'b0;
      finish_pending <= 1'b0;
      finish_buffer <= 1'b0;
    end else begin
      pursuit_start <= pursuit_go;
      if (pursuit_go) begin
        pursuit_active <= 1'b1;
      end else if (pursuit_done) begin
        pursuit_active <= 1'b0;
        pursuit_buffer <= ~pursuit_buffer;
      end
      if (pursuit_done) begin
        finish_pending <= 1'b1;
        finish_buffer <= pursuit_buffer;
      end else if (finish_go) begin
        finish_pending <= 1'b0;
      end
    end
  end

  // tap capture
  always_ff @(posedge gclk) begin
    if (tap_valid) begin
      coef_hold <= tap_coef;
      coef_tap <= tap_index;
      coef_buffer <= pursuit_buffer;
    end
  end

  // coefficient writes, beam 0 to 7 at {tap, beam}
  always_ff @(posedge gclk) begin
    if (rst) begin
      coef_pending <= 1'b0;
      coef_writing <= 1'b0;
      coef_beam <= 3'd0;
    end else begin
      coef_pending <= tap_valid;
      if (coef_pending) begin
        coef_writing <= 1'b1;
        coef_beam <= 3'd0;
      end else if (coef_writing) begin
        coef_beam <= coef_beam + 3'd1;
        if (coef_beam == 3'd7) begin
          coef_writing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      coef_write_en <= 1'b0;
    end else begin
      coef_write_en <= coef_writing;
    end
  end

  always_ff @(posedge gclk) begin
    if (coef_writing) begin
      coef_write_buffer <= coef_buffer;
      coef_write_addr <= {coef_tap, coef_beam};
      coef_write_data <= coef_hold[SAMPLE_W*coef_beam +: SAMPLE_W];
    end
  end

  // result hand-over
  always_ff @(posedge gclk) begin
    if (rst) begin
      send_start <= 1'b0;
      sending <= 1'b0;
      result_buffer <= 1'b0;
    end else begin
      send_start <= result_go;
      if (result_go) begin
        sending <= 1'b1;
      end else if (send_done) begin
        sending <= 1'b0;
        result_buffer <= ~result_buffer;
      end
    end
  end

endmodule
