module chcomp_engine
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ingest beats from the top, one layer is exactly 64 beats
  input  logic ing_valid,
  output logic ing_ready,
  input  logic [127:0] ing_data,
  input  logic [SHIFT_W-1:0] cfg_shift,

  // result words to the top, 34 a layer
  output logic res_valid,
  input  logic res_ready,
  output logic [RES_W-1:0] res_data,
  output logic res_last,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
