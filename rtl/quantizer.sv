// Amplitude and phase coder for the 64 coefficients of a layer.
// Word 0 brings c_max, whose power M goes down the pipeline first and sets
// seven amplitude thresholds, ceil(A_j * M / 65536), in a radix-4 shift-add
// loop. Coefficients then follow one a cycle: the products P = |c|^2 and
// z = c * conj(c_max) are built from byte products over two stages, and the
// phase sector from four constant multiplies of |Re z| by shift-add.
module quantizer
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // result words from the merge
  input  logic word_valid,
  output logic word_ready,
  input  logic [RES_W-1:0] word_data,
  input  logic [5:0] word_index,

  // layer fields to the report formatter
  output logic header_load,
  output logic delays_load,

  // one report word of room for each tap
  input  logic tap_grant,
  output logic tap_start,

  // codes in tap and beam order, {amplitude[2:0], phase[3:0]}
  output logic code_valid,
  output logic [6:0] code
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    WAIT_DELAYS,
    THRESHOLDS,
    COEFFICIENTS
  } state_t;

  logic gclk;
  logic busy;

  state_t state;
  logic half;
  logic pipe_empty;
  logic issue;
  logic issue_high;
  logic tap_first;
  logic [31:0] issue_sample;

  logic signed [15:0] cmax_i;
  logic signed [15:0] cmax_q;
  logic cmax_zero;

  logic r0_valid;
  logic r0_power;
  logic signed [15:0] r0_i;
  logic signed [15:0] r0_q;

  // byte products: [component][high-high, high-low, low-high, low-low]
  logic signed [8:0] i_high;
  logic signed [8:0] i_low;
  logic signed [8:0] q_high;
  logic signed [8:0] q_low;
  logic signed [8:0] mi_high;
  logic signed [8:0] mi_low;
  logic signed [8:0] mq_high;
  logic signed [8:0] mq_low;
  logic s1_valid;
  logic s1_power;
  logic [1:0][2:0][16:0] square_part;
  logic [3:0][3:0][16:0] cross_part;
  logic [3:0][32:0] cross_sum;

  logic [31:0] power_sum;
  logic signed [32:0] re_sum;
  logic signed [32:0] im_sum;

  logic s2_valid;
  logic [31:0] s2_power;
  logic signed [32:0] s2_re;
  logic signed [32:0] s2_im;

  logic power_ready;
  logic [31:0] cmax_power;
  logic [33:0] cmax_power_3;
  logic [47:0] product;
  logic [2:0] step;
  logic [3:0] digits_left;
  logic [15:0] step_factor;
  logic [2:0] digit_position;
  logic starting;
  logic [6:0][31:0] threshold;
  logic [1:0] digit_bits;
  logic [33:0] addend;

  logic [6:0] level_hit;
  logic [2:0] amplitude;
  logic [31:0] re_magnitude;
  logic [31:0] im_magnitude;

  logic s3_valid;
  logic [2:0] s3_amplitude;
  logic [31:0] s3_u;
  logic [31:0] s3_v;
  logic s3_re_negative;
  logic s3_im_negative;
  logic s3_zero;

  logic signed [51:0] u;
  logic s4_valid;
  logic [2:0] s4_amplitude;
  logic [3:0][51:0] s4_upper;
  logic [3:0][51:0] s4_lower;
  logic [31:0] s4_v;
  logic s4_re_negative;
  logic s4_im_negative;
  logic s4_zero;

  logic [3:0][51:0] difference;
  logic [3:0] sector_hit;
  logic [2:0] sector;
  logic [3:0] phase;

  // clock gate, open from word 0 until the last code has left
  assign pipe_empty = ~(r0_valid | s1_valid | s2_valid | s3_valid | s4_valid | code_valid);
  assign busy = word_valid | (state != WAIT_HEADER) | ~pipe_empty;

  clock_gate u_gate (
    .clk(clk),
    .enable(busy),
    .reset(reset),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // word sequence of a layer
  assign tap_first = (word_index[1:0] == 2'b10) & ~half;
  assign issue = (state == COEFFICIENTS) & word_valid & (half | ~tap_first | tap_grant);
  assign issue_high = issue & half;
  assign tap_start = issue & tap_first;
  assign header_load = (state == WAIT_HEADER) & word_valid & pipe_empty;
  assign delays_load = (state == WAIT_DELAYS) & word_valid;
  assign word_ready = header_load | delays_load | issue_high;

  always_ff @(posedge gclk) begin
    if (reset) begin
      state <= WAIT_HEADER;
      half <= 1'b0;
    end else begin
      case (state)
        WAIT_HEADER: begin
          if (header_load) begin
            state <= WAIT_DELAYS;
          end
        end
        WAIT_DELAYS: begin
          if (delays_load) begin
            state <= THRESHOLDS;
          end
        end
        THRESHOLDS: begin
          if (power_ready & (step == 3'd6) & (digits_left == 4'd0) & ~starting) begin
            state <= COEFFICIENTS;
          end
        end
        default: begin
          if (issue) begin
            half <= ~half;
          end
          if (issue_high & (word_index == 6'(RESULT_WORDS - 1))) begin
            state <= WAIT_HEADER;
          end
        end
      endcase
    end
  end

  // c_max of the layer
  always_ff @(posedge gclk) begin
    if (reset) begin
      cmax_i <= '0;
      cmax_q <= '0;
      cmax_zero <= 1'b0;
    end else if (header_load) begin
      cmax_i <= word_data[31:16];
      cmax_q <= word_data[15:0];
      cmax_zero <= word_data[31:0] == 32'd0;
    end
  end

  // issue register: c_max first for its power, then low and high halves
  assign issue_sample = header_load ? word_data[31:0] : (half ? word_data[63:32] : word_data[31:0]);

  always_ff @(posedge gclk) begin
    if (reset) begin
      r0_valid <= 1'b0;
      r0_power <= 1'b0;
      r0_i <= '0;
      r0_q <= '0;
    end else begin
      r0_valid <= header_load | issue;
      r0_power <= header_load;
      if (header_load | issue) begin
        r0_i <= issue_sample[31:16];
        r0_q <= issue_sample[15:0];
      end
    end
  end

  // 16x16 products from 9x9 byte products, the low bytes taken unsigned
  assign i_high = {r0_i[15], r0_i[15:8]};
  assign i_low = {1'b0, r0_i[7:0]};
  assign q_high = {r0_q[15], r0_q[15:8]};
  assign q_low = {1'b0, r0_q[7:0]};
  assign mi_high = {cmax_i[15], cmax_i[15:8]};
  assign mi_low = {1'b0, cmax_i[7:0]};
  assign mq_high = {cmax_q[15], cmax_q[15:8]};
  assign mq_low = {1'b0, cmax_q[7:0]};

  function automatic logic signed [16:0] times(input logic signed [8:0] a, input logic signed [8:0] b);
    return a * b;
  endfunction

  always_ff @(posedge gclk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_power <= 1'b0;
      square_part <= '0;
      cross_part <= '0;
    end else begin
      s1_valid <= r0_valid;
      s1_power <= r0_power;
      if (r0_valid) begin
        square_part[0][0] <= times(i_high, i_high);
        square_part[0][1] <= times(i_high, i_low);
        square_part[0][2] <= times(i_low, i_low);
        square_part[1][0] <= times(q_high, q_high);
        square_part[1][1] <= times(q_high, q_low);
        square_part[1][2] <= times(q_low, q_low);
        cross_part[0][0] <= times(i_high, mi_high);
        cross_part[0][1] <= times(i_high, mi_low);
        cross_part[0][2] <= times(i_low, mi_high);
        cross_part[0][3] <= times(i_low, mi_low);
        cross_part[1][0] <= times(q_high, mq_high);
        cross_part[1][1] <= times(q_high, mq_low);
        cross_part[1][2] <= times(q_low, mq_high);
        cross_part[1][3] <= times(q_low, mq_low);
        cross_part[2][0] <= times(q_high, mi_high);
        cross_part[2][1] <= times(q_high, mi_low);
        cross_part[2][2] <= times(q_low, mi_high);
        cross_part[2][3] <= times(q_low, mi_low);
        cross_part[3][0] <= times(i_high, mq_high);
        cross_part[3][1] <= times(i_high, mq_low);
        cross_part[3][2] <= times(i_low, mq_high);
        cross_part[3][3] <= times(i_low, mq_low);
      end
    end
  end

  // I Im, Q Qm, Q Im and I Qm, then P = I^2 + Q^2, Re z = I Im + Q Qm and
  // Im z = Q Im - I Qm; P stays below 2^31 + 1, so 32 bits wrap harmlessly
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cross_sum[k] = (33'($signed(cross_part[k][0])) <<< 16) + (33'($signed(cross_part[k][1])) <<< 8)
                   + (33'($signed(cross_part[k][2])) <<< 8) + 33'($signed(cross_part[k][3]));
    end
  end

  assign power_sum = (32'($signed(square_part[0][0])) << 16) + (32'($signed(square_part[0][1])) << 9)
                   + 32'($signed(square_part[0][2])) + (32'($signed(square_part[1][0])) << 16)
                   + (32'($signed(square_part[1][1])) << 9) + 32'($signed(square_part[1][2]));
  assign re_sum = cross_sum[0] + cross_sum[1];
  assign im_sum = cross_sum[2] - cross_sum[3];

  always_ff @(posedge gclk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_power <= '0;
      s2_re <= '0;
      s2_im <= '0;
    end else begin
      s2_valid <= s1_valid & ~s1_power;
      if (s1_valid) begin
        s2_power <= power_sum;
        s2_re <= re_sum;
        s2_im <= im_sum;
      end
    end
  end

  // power of c_max, straight from its sum
  always_ff @(posedge gclk) begin
    if (reset) begin
      power_ready <= 1'b0;
      cmax_power <= '0;
    end else if (header_load) begin
      power_ready <= 1'b0;
    end else if (s1_valid & s1_power) begin
      power_ready <= 1'b1;
      cmax_power <= power_sum;
    end
  end

  // amplitude steps, round(65536 * 10^(-dB/10)) for -19.5 dB to -1.5 dB
  always_comb begin
    case (step)
      3'd0: step_factor = 16'd735;
      3'd1: step_factor = 16'd1467;
      3'd2: step_factor = 16'd2927;
      3'd3: step_factor = 16'd5841;
      3'd4: step_factor = 16'd11654;
      3'd5: step_factor = 16'd23253;
      default: step_factor = 16'd46396;
    endcase
  end

  assign digit_position = 3'(digits_left - 4'd1);
  assign digit_bits = step_factor[2*digit_position +: 2];

  always_comb begin
    case (digit_bits)
      2'd0: addend = 34'd0;
      2'd1: addend = 34'(cmax_power);
      2'd2: addend = {1'b0, cmax_power, 1'b0};
      default: addend = cmax_power_3;
    endcase
  end

  // thresholds, one a step over eight base-4 digits of A_j
  always_ff @(posedge gclk) begin
    if (reset) begin
      starting <= 1'b1;
      step <= 3'd0;
      digits_left <= 4'd8;
      product <= '0;
      cmax_power_3 <= '0;
      threshold <= '0;
    end else if (state != THRESHOLDS) begin
      starting <= 1'b1;
      step <= 3'd0;
      digits_left <= 4'd8;
      product <= '0;
    end else if (power_ready) begin
      if (starting) begin
        starting <= 1'b0;
        cmax_power_3 <= 34'(cmax_power) + {1'b0, cmax_power, 1'b0};
      end else if (digits_left != 4'd0) begin
        digits_left <= digits_left - 4'd1;
        product <= (product << 2) + 48'(addend);
      end else begin
        threshold[step] <= product[47:16] + 32'(product[15:0] != 16'd0);
        step <= step + 3'd1;
        digits_left <= 4'd8;
        product <= '0;
      end
    end
  end

  // amplitude code; the thresholds rise with j, so the hits form a thermometer
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      level_hit[j] = s2_power >= threshold[j];
    end
    casez (level_hit)
      7'b1??????: amplitude = 3'd7;
      7'b01?????: amplitude = 3'd6;
      7'b001????: amplitude = 3'd5;
      7'b0001???: amplitude = 3'd4;
      7'b00001??: amplitude = 3'd3;
      7'b000001?: amplitude = 3'd2;
      7'b0000001: amplitude = 3'd1;
      default: amplitude = 3'd0;
    endcase
    if (cmax_zero) begin
      amplitude = 3'd0;
    end
  end

  assign re_magnitude = s2_re[32] ? 32'(-s2_re) : s2_re[31:0];
  assign im_magnitude = s2_im[32] ? 32'(-s2_im) : s2_im[31:0];

  always_ff @(posedge gclk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_amplitude <= 3'd0;
      s3_u <= '0;
      s3_v <= '0;
      s3_re_negative <= 1'b0;
      s3_im_negative <= 1'b0;
      s3_zero <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_amplitude <= amplitude;
        s3_u <= re_magnitude;
        s3_v <= im_magnitude;
        s3_re_negative <= s2_re[32];
        s3_im_negative <= s2_im[32];
        s3_zero <= (s2_re == '0) & (s2_im == '0);
      end
    end
  end

  // T u for T = round(65536 tan(k pi / 16)), k = 1, 3, 5, 7, by shift-add
  // in two partial sums, added in the compare of the next stage
  assign u = 52'(s3_u);

  always_ff @(posedge gclk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_amplitude <= 3'd0;
      s4_upper <= '0;
      s4_lower <= '0;
      s4_v <= '0;
      s4_re_negative <= 1'b0;
      s4_im_negative <= 1'b0;
      s4_zero <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      if (s3_valid) begin
        s4_upper[0] <= (u <<< 14) - (u <<< 12) + (u <<< 10);
        s4_lower[0] <= -(u <<< 8) - (u <<< 4) - (u <<< 2);
        s4_upper[1] <= (u <<< 16) - (u <<< 14) - (u <<< 12) - (u <<< 10);
        s4_lower[1] <= -(u <<< 8) + (u <<< 4) - (u <<< 1);
        s4_upper[2] <= (u <<< 17) - (u <<< 15);
        s4_lower[2] <= -(u <<< 8) + (u <<< 5) + (u <<< 1);
        s4_upper[3] <= (u <<< 18) + (u <<< 16);
        s4_lower[3] <= (u <<< 11) - (u <<< 8);
        s4_amplitude <= s3_amplitude;
        s4_v <= s3_v;
        s4_re_negative <= s3_re_negative;
        s4_im_negative <= s3_im_negative;
        s4_zero <= s3_zero;
      end
    end
  end

  // sector: how many of the bounds 65536 v reaches
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      difference[k] = 52'({s4_v, 16'd0}) - s4_upper[k] - s4_lower[k];
      sector_hit[k] = ~difference[k][51];
    end
  end

  assign sector = 3'(sector_hit[0]) + 3'(sector_hit[1]) + 3'(sector_hit[2]) + 3'(sector_hit[3]);

  always_comb begin
    case ({s4_re_negative, s4_im_negative})
      2'b00: phase = {1'b0, sector};
      2'b10: phase = 4'd8 - {1'b0, sector};
      2'b11: phase = 4'd8 + {1'b0, sector};
      default: phase = 4'd0 - {1'b0, sector};
    endcase
    if (s4_zero) begin
      phase = 4'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      code_valid <= 1'b0;
      code <= '0;
    end else begin
      code_valid <= s4_valid;
      if (s4_valid) begin
        code <= {s4_amplitude, phase};
      end
    end
  end

endmodule
