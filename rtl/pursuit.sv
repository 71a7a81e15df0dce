// Greedy energy pursuit over the residual banks, eight passes a layer and one tap a pass.
// A pass streams slots of LANES values of one delay through the front (kernel ROM, coefficient select,
// bank read), two product stages, the residual update on the read data, two square and energy stages
// and the compare. Delay 127 is compared 3 cycles after its update and the next pass's front starts one
// cycle later, which puts the next first read 8 cycles after the last one.
// At one lane a word feeds four slots, so the tail of the pipe issues the next pass's first read two
// cycles ahead of its front and the gap stays at 8.
module pursuit
  import chcomp_pkg::*;
#(parameter int LANES = chcomp_pkg::LANES) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,
  input  logic first_bank,

  // residual banks A and B
  output logic [1:0] bank_ce,
  output logic [1:0] bank_we,
  output logic [1:0][7:0] bank_addr,
  output logic [1:0][127:0] bank_wdata,
  input  logic [1:0][127:0] bank_rdata,
  output logic bank_release,

  // taps and layer status
  output logic busy,
  output logic tap_valid,
  output logic [2:0] tap_index,
  output logic [DELAY_W-1:0] tap_delay,
  output logic [BEAMS*SAMPLE_W-1:0] tap_coef,
  output logic done,
  output logic sat,
  output logic [7:0] gap_max,
  output logic [15:0] layer_cycles
);

  localparam int WORD_SLOTS = 4 / LANES;
  localparam int SUB_W = $clog2(WORD_SLOTS);
  localparam int SLOTS = 256 * WORD_SLOTS;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int DELAY_SLOTS = 8 / LANES;
  localparam int HISTORY = 2 * DELAY_SLOTS;
  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(SLOTS - 1);
  localparam logic [SUB_W-1:0] LAST_SUB = SUB_W'(WORD_SLOTS - 1);

  // Slot j holds word j / WORD_SLOTS at address {m, r, b}. Its lowest bit selects delay d or d + 2,
  // and at one lane bit 1 selects half L or H.
  function automatic logic [6:0] slot_delay(input logic [SLOT_W-1:0] slot);
    return {slot[SLOT_W-1 -: 5], slot[0], slot[SLOT_W-6]};
  endfunction

  function automatic logic [2:0] slot_beam(input logic [SLOT_W-1:0] slot, input logic lane);
    logic half;
    half = (LANES == 2) ? lane : slot[SUB_W-1];
    return {half, slot[SLOT_W-7 -: 2]};
  endfunction

  // first and last slot of a delay within its group of four words
  function automatic logic delay_first(input logic [SLOT_W-1:0] slot);
    return (slot[SLOT_W-7 -: 2] == 2'd0) && (slot[SUB_W-1] == 1'b0 || LANES == 2);
  endfunction

  function automatic logic delay_last(input logic [SLOT_W-1:0] slot);
    return (slot[SLOT_W-7 -: 2] == 2'd3) && (slot[SUB_W-1] == 1'b1 || LANES == 2);
  endfunction

  // unit clock gate
  logic gclk;

  clock_gate u_gate (
    .clk(clk),
    .enable(busy | start),
    .reset(rst),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // A start is taken when idle or in the done cycle.
  logic begin_layer;
  logic done_q;

  assign begin_layer = start && (!busy || done_q);

  // compare results used by the front
  logic pass_end;
  logic [2:0] pass;
  logic read_bank;
  logic [DELAY_W-1:0] tap_delay_q;
  logic [BEAMS-1:0][SAMPLE_W-1:0] tap_coef_q;

  // front
  logic front_active;
  logic [SLOT_W-1:0] front_slot;

  always_ff @(posedge gclk) begin
    if (rst) begin
      front_active <= 1'b0;
      front_slot <= '0;
      pass <= '0;
      read_bank <= 1'b0;
    end else if (begin_layer) begin
      front_active <= 1'b1;
      front_slot <= '0;
      pass <= '0;
      read_bank <= first_bank;
    end else if (pass_end && pass != 3'd7) begin
      front_active <= 1'b1;
      front_slot <= '0;
      pass <= pass + 3'd1;
      if (pass != 3'd0) begin
        read_bank <= ~read_bank;
      end
    end else if (front_active) begin
      front_slot <= front_slot + 1'b1;
      if (front_slot == LAST_SLOT) begin
        front_active <= 1'b0;
      end
    end
  end

  logic [7:0] front_word;

  assign front_word = front_slot[SLOT_W-1:SUB_W];

  // kernel and coefficient for the product stages
  logic [31:0] kernel;
  logic [LANES-1:0][31:0] coef_sel;

  kernel_rom u_kernel (
    .clk(gclk),
    .delta(slot_delay(front_slot) - tap_delay_q),
    .kernel(kernel)
  );

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      coef_sel[lane] <= tap_coef_q[slot_beam(front_slot, lane[0])];
    end
  end

  // slot pipeline, stage 1 is the first product stage and stage 3 the residual update
  logic [6:1] stage_valid;
  logic [6:1][SLOT_W-1:0] stage_slot;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_slot <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], front_active};
      stage_slot <= {stage_slot[5:1], front_slot};
    end
  end

  // bank requests
  logic write_pass;
  logic read_now;
  logic early_read;
  logic write_now;
  logic next_bank;
  logic write_bank;

  assign write_pass = (pass != 3'd0) && (pass != 3'd7);
  assign write_bank = ~read_bank;
  assign next_bank = (pass == 3'd0) ? read_bank : ~read_bank;
  assign write_now = stage_valid[3] && stage_slot[3][SUB_W-1:0] == LAST_SUB && write_pass;

  generate
    if (LANES == 2) begin : g_read2
      assign read_now = front_active && front_slot[0] == 1'b0;
      assign early_read = 1'b0;
    end else begin : g_read1
      // Word 0 of a later pass was read by early_read.
      assign read_now = front_active && front_slot[SUB_W-1:0] == '0
                        && (pass == 3'd0 || front_word != 8'd0);
      assign early_read = stage_valid[5] && stage_slot[5] == LAST_SLOT && pass != 3'd7;
    end
  endgenerate

  logic [1:0] bank_ce_q;
  logic [1:0] bank_we_q;
  logic [1:0][7:0] bank_addr_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      bank_ce_q <= '0;
      bank_we_q <= '0;
      bank_addr_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_ce_q[bank] <= (read_now && read_bank == bank[0])
                           || (early_read && next_bank == bank[0])
                           || (write_now && write_bank == bank[0]);
        bank_we_q[bank] <= write_now && write_bank == bank[0];
        if (read_now && read_bank == bank[0]) begin
          bank_addr_q[bank] <= front_word;
        end else if (early_read && next_bank == bank[0]) begin
          bank_addr_q[bank] <= 8'd0;
        end else if (write_now && write_bank == bank[0]) begin
          bank_addr_q[bank] <= stage_slot[3][SLOT_W-1:SUB_W];
        end
      end
    end
  end

  assign bank_ce = bank_ce_q;
  assign bank_we = bank_we_q;
  assign bank_addr = bank_addr_q;

  // read data to the lanes
  logic [127:0] read_word;
  logic [LANES-1:0][31:0] sample;

  assign read_word = bank_rdata[read_bank];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sample
    logic half;
    assign half = (LANES == 2) ? 1'(lane) : stage_slot[3][SUB_W-1];
    assign sample[lane] = stage_slot[3][0] ? read_word[64 * half +: 32] : read_word[64 * half + 32 +: 32];
  end

  // lanes
  logic [LANES-1:0][31:0] residual;
  logic [LANES-1:0] lane_sat;
  logic signed [23:0] i_high [LANES];
  logic signed [21:0] i_low [LANES];
  logic signed [23:0] q_high [LANES];
  logic signed [21:0] q_low [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pursuit_lane u_lane (
      .clk(gclk),
      .kernel(kernel),
      .coef(coef_sel[lane]),
      .sample(sample[lane]),
      .residual(residual[lane]),
      .saturated(lane_sat[lane]),
      .i_high(i_high[lane]),
      .i_low(i_low[lane]),
      .q_high(q_high[lane]),
      .q_low(q_low[lane])
    );
  end

  // residual history, entry k is the residual of k cycles before the newest
  logic [HISTORY:1][LANES-1:0][31:0] history;

  always_ff @(posedge gclk) begin
    history <= {history[HISTORY-1:1], residual};
  end

  // write data {X[d], X[d + 2]} per half
  generate
    if (LANES == 2) begin : g_write2
      assign bank_wdata[0] = {history[1][1], residual[1], history[1][0], residual[0]};
    end else begin : g_write1
      assign bank_wdata[0] = {history[1][0], residual[0], history[3][0], history[2][0]};
    end
  endgenerate

  assign bank_wdata[1] = bank_wdata[0];

  // energy, the two delays of a word group alternate slot by slot
  // The partials are signed but every sum is a sum of squares below 2^35, so we add modulo 2^35.
  // The low partials lack bit 0 of each square, which is bit 0 of the value in history entry 1.
  logic [34:0] energy;
  logic [34:0] energy_other;
  logic [34:0] energy_sum;

  always_comb begin
    energy_sum = delay_first(stage_slot[5]) ? 35'd0 : energy_other;
    for (int lane = 0; lane < LANES; lane++) begin
      energy_sum = energy_sum
                   + (35'(i_high[lane]) << 8) + (35'(i_low[lane]) << 2) + 35'(history[1][lane][16])
                   + (35'(q_high[lane]) << 8) + (35'(q_low[lane]) << 2) + 35'(history[1][lane][0]);
    end
  end

  always_ff @(posedge gclk) begin
    energy <= energy_sum;
    energy_other <= energy;
  end

  // candidate coefficients, at the compare its last slot is history entry 2
  logic [BEAMS-1:0][SAMPLE_W-1:0] candidate;

  for (genvar step = 0; step < DELAY_SLOTS; step++) begin : g_candidate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_value
      localparam int BEAM = (LANES == 2) ? 4 * lane + step : 4 * (step % 2) + step / 2;
      assign candidate[BEAM] = history[HISTORY - 2 * step][lane];
    end
  end

  // compare, a tie goes to the lower delay
  logic complete;
  logic win;
  logic [6:0] candidate_delay;
  logic [34:0] best_energy;
  logic [DELAY_W-1:0] best_delay;
  logic [BEAMS-1:0][SAMPLE_W-1:0] best_coef;

  assign candidate_delay = slot_delay(stage_slot[6]);
  assign complete = stage_valid[6] && delay_last(stage_slot[6]);
  assign pass_end = complete && candidate_delay == 7'd127;
  assign win = candidate_delay == 7'd0
               || energy > best_energy
               || (energy == best_energy && candidate_delay < best_delay);

  always_ff @(posedge gclk) begin
    if (complete && win) begin
      best_energy <= energy;
      best_delay <= candidate_delay;
      best_coef <= candidate;
    end
  end

  // taps; pass 1 runs with zero coefficients, so it subtracts nothing
  logic tap_valid_q;
  logic [2:0] tap_index_q;

  always_ff @(posedge gclk) begin
    if (begin_layer) begin
      tap_delay_q <= '0;
      tap_coef_q <= '0;
    end else if (pass_end) begin
      tap_delay_q <= win ? candidate_delay : best_delay;
      tap_coef_q <= win ? candidate : best_coef;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      tap_valid_q <= 1'b0;
      tap_index_q <= '0;
      done_q <= 1'b0;
    end else begin
      tap_valid_q <= pass_end;
      done_q <= pass_end && pass == 3'd7;
      if (pass_end) begin
        tap_index_q <= pass;
      end
    end
  end

  assign tap_valid = tap_valid_q;
  assign tap_index = tap_index_q;
  assign tap_delay = tap_delay_q;
  assign tap_coef = tap_coef_q;
  assign done = done_q;

  // busy until done
  always_ff @(posedge gclk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (begin_layer) begin
      busy <= 1'b1;
    end else if (done_q) begin
      busy <= 1'b0;
    end
  end

  // saturation of the residual update
  logic sat_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      sat_q <= 1'b0;
    end else if (begin_layer) begin
      sat_q <= 1'b0;
    end else if (stage_valid[4] && lane_sat != '0) begin
      sat_q <= 1'b1;
    end
  end

  assign sat = sat_q;

  // read events for the layer counters
  logic read_first_q;
  logic read_last_q;
  logic [2:0] read_pass_q;
  logic release_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_first_q <= 1'b0;
      read_last_q <= 1'b0;
      read_pass_q <= '0;
      release_q <= 1'b0;
    end else begin
      read_first_q <= early_read || (read_now && front_word == 8'd0);
      read_last_q <= read_now && front_word == 8'd255;
      read_pass_q <= early_read ? pass + 3'd1 : pass;
      release_q <= read_now && front_word == 8'd255 && pass == 3'd6;
    end
  end

  assign bank_release = release_q;

  // pass-to-pass gap, last read to first read
  logic gap_open;
  logic [7:0] gap_count;
  logic [7:0] gap_next;
  logic [7:0] gap_max_q;

  assign gap_next = (gap_count == 8'd255) ? gap_count : gap_count + 8'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      gap_open <= 1'b0;
      gap_count <= '0;
      gap_max_q <= '0;
    end else if (begin_layer) begin
      gap_open <= 1'b0;
      gap_count <= '0;
      gap_max_q <= '0;
    end else if (read_last_q && read_pass_q != 3'd7) begin
      gap_open <= 1'b1;
      gap_count <= '0;
    end else if (read_first_q && read_pass_q != 3'd0) begin
      gap_open <= 1'b0;
      if (gap_next > gap_max_q) begin
        gap_max_q <= gap_next;
      end
    end else if (gap_open) begin
      gap_count <= gap_next;
    end
  end

  assign gap_max = gap_max_q;

  // layer cycles, first read of pass 1 to last read of pass 8
  logic layer_open;
  logic [15:0] layer_count;

  always_ff @(posedge gclk) begin
    if (rst) begin
      layer_open <= 1'b0;
      layer_count <= '0;
    end else if (begin_layer) begin
      layer_open <= 1'b0;
      layer_count <= '0;
    end else if (read_first_q && read_pass_q == 3'd0) begin
      layer_open <= 1'b1;
      layer_count <= 16'd1;
    end else if (layer_open) begin
      if (layer_count != 16'hffff) begin
        layer_count <= layer_count + 16'd1;
      end
      if (read_last_q && read_pass_q == 3'd7) begin
        layer_open <= 1'b0;
      end
    end
  end

  assign layer_cycles = layer_count;

endmodule
