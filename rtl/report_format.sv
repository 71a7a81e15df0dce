// Report words from the codes of a layer.
// Codes arrive in tap and beam order; the eighth of a tap completes word k,
// which takes its delay from result word 1 and one bit of side information.
// Words wait in a small FIFO ahead of the port register, and the quantizer
// reserves a place before each tap, so neither ever overflows.
module report_format
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // layer fields, taken from the result word on the strobe
  input  logic header_load,
  input  logic delays_load,
  input  logic [RES_W-1:0] word_data,
  input  logic word_malformed,

  // slot reservation and codes
  output logic tap_grant,
  input  logic tap_start,
  input  logic code_valid,
  input  logic [6:0] code,

  // report port
  output logic report_valid,
  input  logic report_ready,
  output logic [REPORT_W-1:0] report_data,
  output logic report_last,

  // status of each report sent
  output logic sent,
  output logic sent_malformed,
  output logic sent_saturated,
  output logic [7:0] sent_gap,
  output logic [15:0] sent_cycles
);

  localparam int DEPTH = 4;

  // the FIFO and the port register
  localparam int PLACES = DEPTH + 1;

  logic [5:0] strongest;
  logic saturated;
  logic malformed;
  logic [7:0] gap;
  logic [15:0] cycles;
  logic [TAPS*DELAY_W-1:0] delays;

  logic [2:0] beam;
  logic [2:0] tap;
  logic [7*(BEAMS-1)-1:0] codes;
  logic [7:0] side_bits;
  logic side;
  logic complete;
  logic [REPORT_W-1:0] word;

  logic [2:0] reserved;
  logic [2:0] count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic load;
  logic take;
  logic pop;

  logic [REPORT_W:0] entries [DEPTH];

  logic pending_saturated;
  logic pending_malformed;
  logic [7:0] pending_gap;
  logic [15:0] pending_cycles;

  // layer fields
  always_ff @(posedge clk) begin
    if (reset) begin
      strongest <= 6'd0;
      saturated <= 1'b0;
      malformed <= 1'b0;
      gap <= 8'd0;
      cycles <= 16'd0;
    end else if (header_load) begin
      strongest <= (word_data[31:0] == 32'd0) ? 6'd0 : word_data[37:32];
      saturated <= word_data[38];
      malformed <= word_malformed;
      cycles <= word_data[54:39];
      gap <= word_data[62:55];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delays <= '0;
    end else if (delays_load) begin
      delays <= word_data[TAPS*DELAY_W-1:0];
    end
  end

  // codes of one tap
  always_ff @(posedge clk) begin
    if (reset) begin
      beam <= 3'd0;
      tap <= 3'd0;
      codes <= '0;
    end else if (header_load) begin
      beam <= 3'd0;
      tap <= 3'd0;
    end else if (code_valid) begin
      beam <= beam + 3'd1;
      for (int code_beam = 0; code_beam < BEAMS - 1; code_beam++) begin
        if (beam == code_beam) begin
          codes[7*code_beam +: 7] <= code;
        end
      end
      if (beam == 3'd7) begin
        tap <= tap + 3'd1;
      end
    end
  end

  assign side_bits = {strongest, saturated, malformed};
  assign side = side_bits[3'd7 - tap];

  assign complete = code_valid & (beam == 3'd7);
  assign word = {side, delays[DELAY_W*tap +: DELAY_W], code, codes};

  // places reserved by the quantizer and not yet left through the port
  assign pop = report_valid & report_ready;
  assign tap_grant = reserved < 3'(PLACES);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(tap_start) - 3'(pop);
    end
  end

  // FIFO
  assign load = ~report_valid | report_ready;
  assign take = load & (count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (complete) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(complete) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        entries[i] <= '0;
      end else if (complete & (write_pointer == 2'(i))) begin
        entries[i] <= {tap == 3'd7, word};
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
      report_data <= '0;
      report_last <= 1'b0;
    end else if (load) begin
      report_valid <= count != 3'd0;
      report_data <= entries[read_pointer][REPORT_W-1:0];
      report_last <= entries[read_pointer][REPORT_W] & (count != 3'd0);
    end
  end

  // Counters and maxima follow word 7 at the port. Fewer than eight words
  // wait here, so one layer at most sits between the two.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_saturated <= 1'b0;
      pending_malformed <= 1'b0;
      pending_gap <= 8'd0;
      pending_cycles <= 16'd0;
    end else if (complete & (tap == 3'd7)) begin
      pending_saturated <= saturated;
      pending_malformed <= malformed;
      pending_gap <= gap;
      pending_cycles <= cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= 1'b0;
      sent_malformed <= 1'b0;
      sent_saturated <= 1'b0;
      sent_gap <= 8'd0;
      sent_cycles <= 16'd0;
    end else begin
      sent <= pop & report_last;
      sent_malformed <= pending_malformed;
      sent_saturated <= pending_saturated;
      sent_gap <= pending_gap;
      sent_cycles <= pending_cycles;
    end
  end

endmodule
