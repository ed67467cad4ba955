// JMD sizes and shared constants
package jmd_pkg;

  // survivors per pass
  localparam int M = 12;

  localparam int PTR_W = $clog2(M);
  localparam int ENTRY_W = PTR_W + 18;
  localparam int OFFSET_W = 28;
  localparam int PS_MACROS = (M * ENTRY_W + OFFSET_W + 127) / 128;
  localparam int PS_W = 128 * PS_MACROS;

  // child increments before the clamp
  localparam int INC_W = 23;

  // burst geometry
  localparam int SAMPLES = 152;
  localparam int SYMBOLS = 148;
  localparam int TAP_BEATS = 10;
  localparam int TRAINING = 26;
  localparam int TRAINING_FIRST = 61;
  localparam int OUT_BEATS = 58;

  // tap slot words
  localparam int SLOT_BURST_WORD = 10;
  localparam int SLOT_CORR_WORD0 = 11;
  localparam int SLOT_CORR_WORD1 = 12;

endpackage
