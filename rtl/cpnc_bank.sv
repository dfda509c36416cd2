module cpnc_bank
  import cpnc_pkg::*;
(
  // bank side, south edge
  input  logic                    bank_clk,
  input  logic                    bank_rst_n,
  input  logic [WORD_BITS-1:0]    adc_data,
  input  logic                    adc_valid,

  // core side, north edge
  input  logic                    core_clk,
  input  logic                    core_gclk,
  input  logic                    core_rst_n,

  output logic [WORD_BITS-1:0]    raw_data,
  output logic                    raw_valid,
  output logic                    raw_train,

  output logic                    est_valid,
  output logic [PHASE_BITS-1:0]   est_phase,
  output logic [TONE_BITS-1:0]    est_tone_c,
  output logic [TONE_BITS-1:0]    est_tone_s,

  output logic                    act,

  input  logic [TAPS*WORD_BITS-1:0] smp_data,
  input  logic                    smp_valid,

  input  logic [LANES*CORR_BITS-1:0] cor_data,
  input  logic [TONE_BITS-1:0]    cor_tone_c,
  input  logic [TONE_BITS-1:0]    cor_tone_s,

  output logic [WORD_BITS-1:0]    out_data,
  output logic                    out_valid,

  input  logic [WINDOW_LOG2_BITS-1:0] ctl_window_log2,
  input  logic                    ctl_tone_enable,

  output logic                    sts_bank_reset,
  output logic                    sts_slip,

  input  logic                    scan_en,
  input  logic [SCAN_CHAINS_BANK-1:0] scan_in,
  output logic [SCAN_CHAINS_BANK-1:0] scan_out
);

endmodule
