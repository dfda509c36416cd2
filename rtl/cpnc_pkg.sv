package cpnc_pkg;

  // filter taps per sample (2 to 4), chosen from the first synthesis
  localparam int TAPS = 4;

  localparam int BANKS = 4;
  localparam int LANES = 8;
  localparam int SAMPLE_BITS = 8;
  localparam int WORD_BITS = LANES * SAMPLE_BITS;
  localparam int CORR_BITS = 10;
  localparam int PHASE_BITS = 16;
  localparam int TONE_BITS = 8;
  localparam int WINDOW_LOG2_BITS = 4;

  // cycles from a window's last raw word on raw_data to its estimate on est_valid
  localparam int EST_LATENCY = 8;

  localparam int SRAM_DEPTH = 128;
  localparam int SRAM_ADDR_BITS = 7;
  localparam int DELAY_BITS = 6;

  localparam int SCAN_CHAINS_BANK = 4;
  localparam int SCAN_CHAINS = 20;

  localparam logic [WORD_BITS-1:0] TRAIN_WORD = 64'h807F_807F_807F_807F;

endpackage
