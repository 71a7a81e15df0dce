// Matrix buffer: one 256x32 SRAM whose port belongs to the unit named by its state.
module matrix_buffer
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [1:0] state,

  // ingest writes
  input  logic ingest_en,
  input  logic [7:0] ingest_addr,
  input  logic [SAMPLE_W-1:0] ingest_data,

  // transform reads
  input  logic transform_en,
  input  logic [7:0] transform_addr,

  // coefficient writes
  input  logic coef_en,
  input  logic [5:0] coef_addr,
  input  logic [SAMPLE_W-1:0] coef_data,

  // result reads
  input  logic result_en,
  input  logic [5:0] result_addr,

  output logic [SAMPLE_W-1:0] rdata
);

  logic ce;
  logic we;
  logic [7:0] addr;
  logic [SAMPLE_W-1:0] wdata;

  // port owner
  always_comb begin
    case (state)
      2'd0: begin
        ce = ingest_en;
        we = 1'b1;
        addr = ingest_addr;
        wdata = ingest_data;
      end
      2'd1: begin
        ce = transform_en;
        we = 1'b0;
        addr = transform_addr;
        wdata = ingest_data;
      end
      2'd2: begin
        ce = coef_en;
        we = 1'b1;
        addr = {2'b00, coef_addr};
        wdata = coef_data;
      end
      default: begin
        ce = result_en;
        we = 1'b0;
        addr = {2'b00, result_addr};
        wdata = coef_data;
      end
    endcase
  end

  sram_256x32 u_sram (
    .clk(clk),
    .reset(rst),
    .scan_en(scan_en),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

endmodule
