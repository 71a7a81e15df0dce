// Residual bank: halves L (beams 0 to 3) and H (beams 4 to 7) of 256x64 each.
module residual_bank (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // transform half-word writes while it owns the bank
  input  logic transform_owner,
  input  logic transform_en,
  input  logic transform_half,
  input  logic [7:0] transform_addr,
  input  logic [63:0] transform_data,

  // pursuit accesses, both halves at one address
  input  logic pursuit_ce,
  input  logic pursuit_we,
  input  logic [7:0] pursuit_addr,
  input  logic [127:0] pursuit_data,
  output logic [127:0] rdata
);

  logic [1:0] ce;
  logic we;
  logic [7:0] addr;
  logic [1:0][63:0] wdata;

  // port owner
  always_comb begin
    if (transform_owner) begin
      ce[0] = transform_en & ~transform_half;
      ce[1] = transform_en & transform_half;
      we = 1'b1;
      addr = transform_addr;
      wdata[0] = transform_data;
      wdata[1] = transform_data;
    end else begin
      ce[0] = pursuit_ce;
      ce[1] = pursuit_ce;
      we = pursuit_we;
      addr = pursuit_addr;
      wdata[0] = pursuit_data[63:0];
      wdata[1] = pursuit_data[127:64];
    end
  end

  sram_256x64 u_low (
    .clk(clk),
    .reset(rst),
    .scan_en(scan_en),
    .ce(ce[0]),
    .we(we),
    .addr(addr),
    .wdata(wdata[0]),
    .rdata(rdata[63:0])
  );

  sram_256x64 u_high (
    .clk(clk),
    .reset(rst),
    .scan_en(scan_en),
    .ce(ce[1]),
    .we(we),
    .addr(addr),
    .wdata(wdata[1]),
    .rdata(rdata[127:64])
  );

endmodule
