// Shared constants of the Iwerne-CABAC decoder.
package cabac_pkg;

  // SIZING
  // Each product sets its engine count by a define, and the release's three is the default.
`ifdef CABAC_ENGINES
  localparam int ENGINES = `CABAC_ENGINES;
`else
  localparam int ENGINES = 3;
`endif
  localparam int BASE_ENGINES = 2;
  localparam int ENH_ENGINES = ENGINES - BASE_ENGINES;   // one pair per enhancement engine

  // BUFFERS AND CREDITS
  localparam int BASE_IN_DEPTH = 4;
  localparam int ENH_IN_DEPTH = 8;    // covers the credit round trip across the fence
  localparam int REC_CREDITS = 8;
  localparam int CMD_DEPTH = 4;       // slice commands queued per engine in the packer

  // SCAN
  // Six partition chains per enhancement engine keep every chain under 1,000 flops.
  localparam int AON_SCAN_CHAINS = 14;                 // chain 0 fabric, 1 to 13 core
  localparam int ENH_SCAN_CHAINS = 6 * ENH_ENGINES;
  localparam int SCAN_CHAINS = AON_SCAN_CHAINS + ENH_SCAN_CHAINS;

  // COMMAND
  localparam logic [7:0] SLICE_COMMAND = 8'hC5;
  localparam int IMAGE_BEATS = 64;

  // DESCRIPTOR FIELDS
  localparam int D_SLICE_TYPE = 0;     // 3 bits
  localparam int D_SLICE_QP = 3;       // 6 bits
  localparam int D_LAYER = 9;          // 2 bits
  localparam int D_FIRST_MB = 11;      // 13 bits
  localparam int D_MB_COUNT = 24;      // 13 bits
  localparam int D_WIDTH = 37;         // 8 bits
  localparam int D_DATA_BYTES = 45;    // 20 bits
  localparam int D_COUPLED = 65;
  localparam int D_PAIR = 66;
  localparam int D_RATIO = 67;
  localparam int D_REFS_L0 = 68;       // 5 bits
  localparam int D_REFS_L1 = 73;       // 5 bits
  localparam int D_T8X8_MODE = 78;
  localparam int D_DIRECT_8X8 = 79;
  localparam int D_ADAPT_BASE = 80;
  localparam int D_DEFAULT_BASE = 81;
  localparam int D_ADAPT_MOTION = 82;
  localparam int D_DEFAULT_MOTION = 83;
  localparam int D_ADAPT_RESIDUAL = 84;
  localparam int D_DEFAULT_RESIDUAL = 85;
  localparam int D_SCAN_START = 86;    // 4 bits
  localparam int D_SCAN_END = 90;      // 4 bits
  localparam int D_FIELD_PIC = 94;
  localparam int D_MBAFF = 95;
  localparam int D_CHROMA_FORMAT = 96; // 2 bits
  localparam int D_DEPTH_LUMA = 98;    // 3 bits
  localparam int D_DEPTH_CHROMA = 101; // 3 bits
  localparam int D_AU_START = 104;
  localparam int D_SLICE_ID = 112;     // 8 bits
  localparam int D_COMMAND = 120;      // 8 bits

  // SLICE TYPES AND LAYERS
  localparam logic [2:0] SLICE_P = 3'd0;
  localparam logic [2:0] SLICE_B = 3'd1;
  localparam logic [2:0] SLICE_I = 3'd2;
  localparam logic [1:0] LAYER_BASE = 2'd0;
  localparam logic [1:0] LAYER_SVC = 2'd1;
  localparam logic [1:0] LAYER_MVC = 2'd2;

  // RECORD KINDS
  localparam logic [5:0] REC_EMPTY = 6'h00;
  localparam logic [5:0] REC_SLICE = 6'h01;
  localparam logic [5:0] REC_MB = 6'h02;
  localparam logic [5:0] REC_SKIP = 6'h03;
  localparam logic [5:0] REC_MB_TYPE = 6'h04;
  localparam logic [5:0] REC_SUB_MB_TYPE = 6'h05;
  localparam logic [5:0] REC_TRANSFORM_8X8 = 6'h06;
  localparam logic [5:0] REC_PREV_INTRA_FLAG = 6'h07;
  localparam logic [5:0] REC_REM_INTRA_MODE = 6'h08;
  localparam logic [5:0] REC_CHROMA_PRED_MODE = 6'h09;
  localparam logic [5:0] REC_REF_IDX = 6'h0A;
  localparam logic [5:0] REC_MVD = 6'h0B;
  localparam logic [5:0] REC_CBP = 6'h0C;
  localparam logic [5:0] REC_QP_DELTA = 6'h0D;
  localparam logic [5:0] REC_BLOCK = 6'h0E;
  localparam logic [5:0] REC_COEFF = 6'h0F;
  localparam logic [5:0] REC_PCM = 6'h10;
  localparam logic [5:0] REC_BASE_MODE = 6'h11;
  localparam logic [5:0] REC_MOTION_PRED = 6'h12;
  localparam logic [5:0] REC_RESIDUAL_PRED = 6'h13;
  localparam logic [5:0] REC_END = 6'h14;
  // Internal to an engine: one MOTION_PRED record for each set bit of the index,
  // lowest first, each carrying the value field.
  localparam logic [5:0] REC_MOTION_SET = 6'h3F;

  // ERROR CODES
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_COMMAND = 4'd1;
  localparam logic [3:0] ERR_FIELD = 4'd2;
  localparam logic [3:0] ERR_LAYER = 4'd3;
  localparam logic [3:0] ERR_COUPLING = 4'd4;
  localparam logic [3:0] ERR_LENGTH = 4'd5;
  localparam logic [3:0] ERR_DECODE = 4'd6;
  localparam logic [3:0] ERR_ABORT = 4'd7;

  // BIN KINDS
  localparam logic [1:0] BIN_REGULAR = 2'd0;
  localparam logic [1:0] BIN_BYPASS = 2'd1;
  localparam logic [1:0] BIN_TERMINATE = 2'd2;

  // SIMULATION FIGURES
  // Written only inside assertions, so synthesis reads a constant that nothing uses.
  int unsigned se_switch_worst = 0;   // worst syntax-element switch over all engines

endpackage
