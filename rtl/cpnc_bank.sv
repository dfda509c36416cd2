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

  // core reset copy, one register after the top's own pipeline
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // bank reset on both sides of the elastic buffer
  logic bank_reset_n;
  logic bank_core_reset_n;

  cpnc_reset_sync u_bank_reset_sync (
    .clk         (bank_clk),
    .async_rst_n (bank_rst_n),
    .sync_rst_n  (bank_reset_n)
  );

  cpnc_reset_sync u_bank_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (bank_rst_n),
    .sync_rst_n  (bank_core_reset_n)
  );

  // capture
  logic slip;

  cpnc_capture u_capture (
    .bank_clk        (bank_clk),
    .bank_rst_n      (bank_reset_n),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .bank_core_rst_n (bank_core_reset_n),
    .scan_en         (scan_en),
    .raw_data        (raw_data),
    .raw_valid       (raw_valid),
    .raw_train       (raw_train),
    .act             (act),
    .slip            (slip)
  );

  always_ff @(posedge core_clk) begin
    sts_bank_reset <= !bank_core_reset_n;
    sts_slip <= slip;
  end

  // control inputs
  logic [WINDOW_LOG2_BITS-1:0] window_log2;
  logic                        tone_enable;

  always_ff @(posedge core_gclk) begin
    window_log2 <= ctl_window_log2;
    tone_enable <= ctl_tone_enable;
  end

  // estimator
  cpnc_estimator u_estimator (
    .clk         (core_gclk),
    .rst_n       (core_reset_n),
    .raw_data    (raw_data),
    .raw_valid   (raw_valid),
    .raw_train   (raw_train),
    .window_log2 (window_log2),
    .est_valid   (est_valid),
    .est_phase   (est_phase),
    .est_tone_c  (est_tone_c),
    .est_tone_s  (est_tone_s)
  );

  // corrector
  cpnc_corrector u_corrector (
    .clk         (core_gclk),
    .rst_n       (core_reset_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .cor_data    (cor_data),
    .cor_tone_c  (cor_tone_c),
    .cor_tone_s  (cor_tone_s),
    .tone_enable (tone_enable),
    .out_data    (out_data),
    .out_valid   (out_valid)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
