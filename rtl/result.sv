// Result unit of the engine.
// While pursuit runs we square every coefficient on its way into the matrix
// buffer and keep the strongest one, with the delays and figures of the
// layer, in one slot per matrix buffer. A finished layer leaves as 34 words:
// the two header words from its slot, then its 64 coefficients read back from
// the buffer two to a word through a small FIFO in front of the port register.
module result
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // coefficient writes of the control
  input  logic coef_write_en,
  input  logic coef_write_buffer,
  input  logic [5:0] coef_write_addr,
  input  logic [SAMPLE_W-1:0] coef_write_data,
  output logic magnitude_busy,

  // layer figures
  input  logic transform_done,
  input  logic transform_buffer,
  input  logic transform_sat,
  input  logic tap_valid,
  input  logic [2:0] tap_index,
  input  logic [DELAY_W-1:0] tap_delay,
  input  logic pursuit_done,
  input  logic pursuit_buffer,
  input  logic pursuit_sat,
  input  logic [7:0] gap_max,
  input  logic [15:0] layer_cycles,

  // sending
  input  logic send_start,
  input  logic send_buffer,
  output logic send_done,
  output logic read_en,
  output logic [5:0] read_addr,
  input  logic [SAMPLE_W-1:0] read_data,

  // engine ports
  output logic res_valid,
  input  logic res_ready,
  output logic [RES_W-1:0] res_data,
  output logic res_last
);

  localparam int FIFO_DEPTH = 4;

  logic gclk;
  logic gate_enable;

  // magnitude pipeline
  logic square_valid;
  logic square_buffer;
  logic [5:0] square_index;
  logic [SAMPLE_W-1:0] square_value;
  logic [14:0] i_high_high;
  logic signed [16:0] i_high_low;
  logic [15:0] i_low_low;
  logic [14:0] q_high_high;
  logic signed [16:0] q_high_low;
  logic [15:0] q_low_low;
  logic sum_valid;
  logic sum_buffer;
  logic [5:0] sum_index;
  logic [SAMPLE_W-1:0] sum_value;
  logic [30:0] i_square;
  logic [30:0] q_square;
  logic compare_valid;
  logic compare_buffer;
  logic [5:0] compare_index;
  logic [SAMPLE_W-1:0] compare_value;
  logic [31:0] compare_magnitude;
  logic compare_wins;

  // one slot per matrix buffer
  logic [1:0][SAMPLE_W-1:0] slot_value;
  logic [1:0][31:0] slot_magnitude;
  logic [1:0][5:0] slot_index;
  logic [1:0][TAPS*DELAY_W-1:0] slot_delays;
  logic [1:0] slot_transform_sat;
  logic [1:0] slot_pursuit_sat;
  logic [1:0][15:0] slot_cycles;
  logic [1:0][7:0] slot_gap;

  // sender
  logic sending;
  logic source_buffer;
  logic [5:0] word;
  logic high_half;
  logic [2:0] reserved;
  logic can_issue;
  logic issue_header;
  logic issue_read;
  logic reserve;
  logic [1:0] read_valid_pipe;
  logic [1:0] read_high_pipe;
  logic read_last;
  logic [1:0] read_last_pipe;
  logic [SAMPLE_W-1:0] low_sample;
  logic push_valid;
  logic push_last;
  logic [RES_W-1:0] push_data;
  logic [RES_W-1:0] header_word;

  // output FIFO
  logic [FIFO_DEPTH-1:0][RES_W:0] fifo;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fifo_count;
  logic pop;
  logic popped;

  // clock gate
  assign gate_enable = coef_write_en | magnitude_busy | transform_done | tap_valid | pursuit_done
                     | send_start | sending | (reserved != 3'd0) | res_valid | send_done;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .reset(rst),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // squares from byte products, {high, low} with a signed high byte
  always_ff @(posedge gclk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= coef_write_en;
    end
  end

  always_ff @(posedge gclk) begin
    if (coef_write_en) begin
      square_buffer <= coef_write_buffer;
      square_index <= coef_write_addr;
      square_value <= coef_write_data;
      i_high_high <= $signed(coef_write_data[31:24]) * $signed(coef_write_data[31:24]);
      i_high_low <= $signed(coef_write_data[31:24]) * $signed({1'b0, coef_write_data[23:16]});
      i_low_low <= coef_write_data[23:16] * coef_write_data[23:16];
      q_high_high <= $signed(coef_write_data[15:8]) * $signed(coef_write_data[15:8]);
      q_high_low <= $signed(coef_write_data[15:8]) * $signed({1'b0, coef_write_data[7:0]});
      q_low_low <= coef_write_data[7:0] * coef_write_data[7:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= square_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (square_valid) begin
      sum_buffer <= square_buffer;
      sum_index <= square_index;
      sum_value <= square_value;
      i_square <= {i_high_high, 16'd0} + {{5{i_high_low[16]}}, i_high_low, 9'd0} + {15'd0, i_low_low};
      q_square <= {q_high_high, 16'd0} + {{5{q_high_low[16]}}, q_high_low, 9'd0} + {15'd0, q_low_low};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= sum_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (sum_valid) begin
      compare_buffer <= sum_buffer;
      compare_index <= sum_index;
      compare_value <= sum_value;
      compare_magnitude <= {1'b0, i_square} + {1'b0, q_square};
    end
  end

  assign magnitude_busy = square_valid | sum_valid | compare_valid;

  // strongest coefficient, the first of equals wins
  assign compare_wins = (compare_index == 6'd0) | (compare_magnitude > slot_magnitude[compare_buffer]);

  always_ff @(posedge gclk) begin
    if (compare_valid & compare_wins) begin
      slot_value[compare_buffer] <= compare_value;
      slot_magnitude[compare_buffer] <= compare_magnitude;
      slot_index[compare_buffer] <= compare_index;
    end
  end

  // delays and figures
  always_ff @(posedge gclk) begin
    for (int slot_tap = 0; slot_tap < TAPS; slot_tap++) begin
      if (tap_valid && tap_index == slot_tap) begin
        slot_delays[pursuit_buffer][DELAY_W*slot_tap +: DELAY_W] <= tap_delay;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (transform_done) begin
      slot_transform_sat[transform_buffer] <= transform_sat;
    end
  end

  always_ff @(posedge gclk) begin
    if (pursuit_done) begin
      slot_pursuit_sat[pursuit_buffer] <= pursuit_sat;
      slot_cycles[pursuit_buffer] <= layer_cycles;
      slot_gap[pursuit_buffer] <= gap_max;
    end
  end

  // header words
  always_comb begin
    if (word == 6'd0) begin
      header_word = {1'b0, slot_gap[source_buffer], slot_cycles[source_buffer], slot_transform_sat[source_buffer] | slot_pursuit_sat[source_buffer],
                     slot_index[source_buffer], slot_value[source_buffer]};
    end else begin
      header_word = {8'd0, slot_delays[source_buffer]};
    end
  end

  // word issue, each word reserves a FIFO entry
  assign can_issue = sending & (reserved < 3'(FIFO_DEPTH));
  assign issue_header = can_issue & (word < 6'd2);
  assign issue_read = sending & (word >= 6'd2) & (high_half | can_issue);
  assign reserve = issue_header | (issue_read & ~high_half);

  always_ff @(posedge gclk) begin
    if (rst) begin
      sending <= 1'b0;
      source_buffer <= 1'b0;
      word <= 6'd0;
      high_half <= 1'b0;
    end else if (send_start) begin
      sending <= 1'b1;
      source_buffer <= send_buffer;
      word <= 6'd0;
      high_half <= 1'b0;
    end else if (issue_header) begin
      word <= word + 6'd1;
    end else if (issue_read) begin
      high_half <= ~high_half;
      if (high_half) begin
        word <= word + 6'd1;
        if (word == 6'(RESULT_WORDS - 1)) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // coefficient reads, tap-major, data two cycles later
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_en <= 1'b0;
      read_valid_pipe <= 2'b00;
    end else begin
      read_en <= issue_read;
      read_valid_pipe <= {read_valid_pipe[0], read_en};
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_read) begin
      read_addr <= {word[4:0] - 5'd2, high_half};
      read_last <= high_half & (word == 6'(RESULT_WORDS - 1));
    end
    read_high_pipe <= {read_high_pipe[0], read_addr[0]};
    read_last_pipe <= {read_last_pipe[0], read_last};
  end

  always_ff @(posedge gclk) begin
    if (read_valid_pipe[1] & ~read_high_pipe[1]) begin
      low_sample <= read_data;
    end
  end

  // FIFO input
  always_ff @(posedge gclk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= issue_header | (read_valid_pipe[1] & read_high_pipe[1]);
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_header) begin
      push_data <= header_word;
      push_last <= 1'b0;
    end else if (read_valid_pipe[1] & read_high_pipe[1]) begin
      push_data <= {read_data, low_sample};
      push_last <= read_last_pipe[1];
    end
  end

  // FIFO
  assign pop = (~res_valid | res_ready) & (fifo_count != 3'd0);

  always_ff @(posedge gclk) begin
    if (push_valid) begin
      fifo[write_pointer] <= {push_last, push_data};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
      reserved <= 3'd0;
      popped <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, push_valid} - {2'b00, pop};
      // Credits return one cycle after the pop, which keeps res_ready off this adder.
      reserved <= reserved + {2'b00, reserve} - {2'b00, popped};
      popped <= pop;
    end
  end

  // port register
  // res_ready only selects the load of this register and the FIFO pointer, so the
  // handshake holds without a second copy of the word and the port keeps half a cycle.
  always_ff @(posedge gclk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (~res_valid | res_ready) begin
      res_valid <= fifo_count != 3'd0;
      res_last <= fifo[read_pointer][RES_W] & (fifo_count != 3'd0);
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      res_data <= fifo[read_pointer][RES_W-1:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      send_done <= 1'b0;
    end else begin
      send_done <= res_valid & res_ready & res_last;
    end
  end

endmodule
