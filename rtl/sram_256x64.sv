module sram_256x64 (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;
  logic read_pending;
  logic [63:0] macro_rdata;

  clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .reset(reset),
    .test_en(scan_en),
    .gclk(gclk)
  );

  fakeram_256x64 u_macro (
    .clk(gclk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_rdata)
  );

  // The macro drives X after an edge without ce, so read data is taken only after a read.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      rdata <= '0;
    end else begin
      read_pending <= ce & ~we;
      if (read_pending) begin
        rdata <= macro_rdata;
      end
    end
  end

endmodule
