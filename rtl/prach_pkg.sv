// Sizes and constants shared by every level of Mudskipper-PRACH.
package prach_pkg;

  // SIZING
  localparam int LANES = 2;                       // complex MACs per slice, 2, 3, 4 or 6; set from the first synthesis
  localparam int ANTENNAS = 16;                   // per slice
  localparam int BEAMS = 8;
  localparam int K = (ANTENNAS + LANES - 1) / LANES;
  localparam int C = BEAMS * K;                   // cycles per tone

  // TONES AND SLOTS
  localparam int TONES = 139;
  localparam int OCCASIONS = 4;
  localparam int SLOTS = TONES * OCCASIONS;       // 556
  localparam int TIMEOUT_F4 = 26000;
  localparam int JOB_CYCLES = 1600;              // detection schedule, one beam of one FDM occasion
  localparam int TIMEOUT = 37500;

  // TAG FIELDS
  localparam int KIND_TONE = 0;
  localparam int KIND_CONFIG = 1;

  // CONFIGURATION
  localparam logic [3:0] UNIT_CORRELATOR = 4'd4;
  localparam logic [3:0] UNIT_TOP = 4'd7;
  localparam logic [7:0] CFG_SWAP = 8'h80;
  localparam logic [7:0] CFG_ARM = 8'h81;

endpackage
