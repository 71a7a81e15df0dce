// Radix-2 DIF stage 0 to 3 of a streaming single-path delay feedback FFT.
// The first half of each group of 2*SPAN samples fills the delay line while the
// twiddled differences of the previous group leave it. The second half leaves
// the sums at once and puts the differences into the line.
// Every value moves one position per cycle, so the position tag follows the data.
module fft_stage #(
  parameter int STAGE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic [4:0] in_position,
  input  logic signed [16+STAGE:0] in_re,
  input  logic signed [16+STAGE:0] in_im,
  output logic [4:0] out_position,
  output logic signed [17+STAGE:0] out_re,
  output logic signed [17+STAGE:0] out_im
);

  localparam int SPAN = 16 >> STAGE;
  localparam int SPAN_BITS = $clog2(SPAN);

  // The input of stage s stays below 2^s x 46,343 in magnitude, so it fits
  // 17 + s bits and its sums, differences and twiddled differences 18 + s.
  localparam int WIDTH = 18 + STAGE;
  localparam int LATENCY = (STAGE < 3) ? SPAN + 2 : SPAN + 1;

  // delay line
  logic signed [WIDTH-1:0] line_re [SPAN];
  logic signed [WIDTH-1:0] line_im [SPAN];
  logic signed [WIDTH-1:0] head_re;
  logic signed [WIDTH-1:0] head_im;
  logic signed [WIDTH-1:0] sum_re;
  logic signed [WIDTH-1:0] sum_im;
  logic second;

  assign head_re = line_re[SPAN-1];
  assign head_im = line_im[SPAN-1];
  assign second = in_position[SPAN_BITS];
  assign sum_re = head_re + WIDTH'(in_re);
  assign sum_im = head_im + WIDTH'(in_im);

  always_ff @(posedge clk) begin
    if (second) begin
      line_re[0] <= head_re - WIDTH'(in_re);
      line_im[0] <= head_im - WIDTH'(in_im);
    end else begin
      line_re[0] <= WIDTH'(in_re);
      line_im[0] <= WIDTH'(in_im);
    end
    for (int k = 1; k < SPAN; k++) begin
      line_re[k] <= line_re[k-1];
      line_im[k] <= line_im[k-1];
    end
  end

  // position tag
  always_ff @(posedge clk) begin
    if (rst) begin
      out_position <= '0;
    end else begin
      out_position <= in_position - 5'(LATENCY - 1);
    end
  end

  if (STAGE < 2) begin : g_multiply
    logic [SPAN_BITS-1:0] next_slot;
    logic [6:0] twiddle_index;
    logic signed [15:0] rom_re;
    logic signed [15:0] rom_im;
    logic signed [15:0] twiddle_re;
    logic signed [16:0] twiddle_diff;
    logic signed [16:0] twiddle_sum;
    logic signed [WIDTH:0] head_sum;
    logic signed [WIDTH-1:0] product_re;
    logic signed [WIDTH-1:0] product_im;
    logic signed [WIDTH-1:0] sum_re_q;
    logic signed [WIDTH-1:0] sum_im_q;
    logic take_product;

    // W(i << STAGE, 32) is W(i << (STAGE + 2), 128)
    assign next_slot = in_position[SPAN_BITS-1:0] + 1'b1;
    assign twiddle_index = 7'(next_slot) << (STAGE + 2);

    twiddle_rom u_rom (
      .index(twiddle_index),
      .re(rom_re),
      .im(rom_im)
    );

    always_ff @(posedge clk) begin
      twiddle_re <= rom_re;
      twiddle_diff <= 17'(rom_im) - 17'(rom_re);
      twiddle_sum <= 17'(rom_re) + 17'(rom_im);
    end

    // re + im of the value that is the head in the next cycle
    always_ff @(posedge clk) begin
      head_sum <= (WIDTH + 1)'(line_re[SPAN-2]) + (WIDTH + 1)'(line_im[SPAN-2]);
    end

    complex_multiply #(
      .DATA_W(WIDTH),
      .OUT_W(WIDTH)
    ) u_multiply (
      .clk(clk),
      .a_re(head_re),
      .a_im(head_im),
      .a_sum(head_sum),
      .w_re(twiddle_re),
      .w_diff(twiddle_diff),
      .w_sum(twiddle_sum),
      .p_re(product_re),
      .p_im(product_im)
    );

    always_ff @(posedge clk) begin
      sum_re_q <= sum_re;
      sum_im_q <= sum_im;
      take_product <= ~second;
      if (take_product) begin
        out_re <= product_re;
        out_im <= product_im;
      end else begin
        out_re <= sum_re_q;
        out_im <= sum_im_q;
      end
    end

  end else if (STAGE == 2) begin : g_constant
    // W(4, 32) = (C, -C) and W(12, 32) = (-C, -C) with C = 11585 share one
    // constant multiply of re + im and im - re
    localparam int ROOT_HALF = 11585;
    localparam int FULL_W = WIDTH + 17;

    logic next_upper;
    logic signed [WIDTH:0] plus;
    logic signed [WIDTH:0] minus;
    logic signed [WIDTH:0] operand_re;
    logic signed [WIDTH:0] operand_im;
    logic signed [FULL_W-1:0] full_re;
    logic signed [FULL_W-1:0] full_im;
    logic signed [WIDTH-1:0] sum_re_q;
    logic signed [WIDTH-1:0] sum_im_q;
    logic take_product;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [FULL_W-1:0] rounded_re;
    logic signed [FULL_W-1:0] rounded_im;
    // verilator lint_on UNUSEDSIGNAL

    // operands from the value that is the head in the next cycle, whose slot
    // is 2 or 3 when this one's is 1 or 2
    assign next_upper = in_position[1] ^ in_position[0];
    assign plus = (WIDTH + 1)'(line_re[SPAN-2]) + (WIDTH + 1)'(line_im[SPAN-2]);
    assign minus = (WIDTH + 1)'(line_im[SPAN-2]) - (WIDTH + 1)'(line_re[SPAN-2]);

    always_ff @(posedge clk) begin
      if (next_upper) begin
        operand_re <= minus;
        operand_im <= -plus;
      end else begin
        operand_re <= plus;
        operand_im <= minus;
      end
    end

    // exact products before rnd14: W(0) and W(8) are shifts
    always_ff @(posedge clk) begin
      case (in_position[1:0])
        2'd0: begin
          full_re <= FULL_W'(head_re) <<< 14;
          full_im <= FULL_W'(head_im) <<< 14;
        end
        2'd2: begin
          full_re <= FULL_W'(head_im) <<< 14;
          full_im <= -(FULL_W'(head_re) <<< 14);
        end
        default: begin
          full_re <= FULL_W'(operand_re) * FULL_W'(ROOT_HALF);
          full_im <= FULL_W'(operand_im) * FULL_W'(ROOT_HALF);
        end
      endcase
    end

    assign rounded_re = (full_re + FULL_W'(8192)) >>> 14;
    assign rounded_im = (full_im + FULL_W'(8192)) >>> 14;

    always_ff @(posedge clk) begin
      sum_re_q <= sum_re;
      sum_im_q <= sum_im;
      take_product <= ~second;
      if (take_product) begin
        out_re <= rounded_re[WIDTH-1:0];
        out_im <= rounded_im[WIDTH-1:0];
      end else begin
        out_re <= sum_re_q;
        out_im <= sum_im_q;
      end
    end

  end else begin : g_quarter
    // W(8, 32) = -j is a swap
    always_ff @(posedge clk) begin
      if (second) begin
        out_re <= sum_re;
        out_im <= sum_im;
      end else if (in_position[0]) begin
        out_re <= head_im;
        out_im <= -head_re;
      end else begin
        out_re <= head_re;
        out_im <= head_im;
      end
    end
  end

endmodule
