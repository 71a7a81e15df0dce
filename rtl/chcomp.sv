module chcomp
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // ingest stream from the channel estimator
  input  logic ingest_valid,
  output logic ingest_ready,
  input  logic [127:0] ingest_data,
  input  logic ingest_last,

  // report stream to the fronthaul packer
  output logic report_valid,
  input  logic report_ready,
  output logic [REPORT_W-1:0] report_data,
  output logic report_last,

  // configuration
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
