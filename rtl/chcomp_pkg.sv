package chcomp_pkg;

  // pursuit and transform lanes (beams per cycle), 1 or 2
  localparam int LANES = 2;

  // layer shape
  localparam int BEAMS = 8;
  localparam int SUBBANDS = 32;
  localparam int DELAYS = 128;
  localparam int TAPS = 8;
  localparam int BEATS = 64;

  // sample and word widths
  localparam int SAMPLE_W = 32;
  localparam int COMP_W = 16;
  localparam int SHIFT_W = 3;
  localparam int DELAY_W = 7;
  localparam int RES_W = 64;
  localparam int REPORT_W = 64;

  // engines and scan chains
  localparam int ENGINES = 8;
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_CHAINS = ENGINES * ENGINE_CHAINS + TOP_CHAINS;

  // engine result words per layer
  localparam int RESULT_WORDS = 34;

  // APB register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_MASK = 12'h004;
  localparam logic [11:0] REG_SCALE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_LAYERS_IN = 12'h010;
  localparam logic [11:0] REG_LAYERS_OUT = 12'h014;
  localparam logic [11:0] REG_MALFORMED = 12'h018;
  localparam logic [11:0] REG_SATURATED = 12'h01C;
  localparam logic [11:0] REG_LOOP_MAX = 12'h020;
  localparam logic [11:0] REG_LAYER_MAX = 12'h024;
  localparam logic [11:0] REG_ID = 12'h028;

  // register defaults
  localparam logic CTRL_ENABLE_DEFAULT = 1'b0;
  localparam logic [7:0] MASK_DEFAULT = 8'hFF;
  localparam logic [2:0] SCALE_DEFAULT = 3'd5;
  localparam logic [31:0] ID_VALUE = 32'h4343_0100;

endpackage
