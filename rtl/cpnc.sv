module cpnc
  import cpnc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 bank_clk0,
  input  logic                 bank_clk1,
  input  logic                 bank_clk2,
  input  logic                 bank_clk3,
  input  logic                 bank_rst_n0,
  input  logic                 bank_rst_n1,
  input  logic                 bank_rst_n2,
  input  logic                 bank_rst_n3,

  input  logic [WORD_BITS-1:0] adc_data0,
  input  logic [WORD_BITS-1:0] adc_data1,
  input  logic [WORD_BITS-1:0] adc_data2,
  input  logic [WORD_BITS-1:0] adc_data3,
  input  logic                 adc_valid0,
  input  logic                 adc_valid1,
  input  logic                 adc_valid2,
  input  logic                 adc_valid3,

  output logic [BANKS*WORD_BITS-1:0] eq_data,
  output logic                 eq_valid,

  input  logic [31:0]          cfg_in_data,
  input  logic                 cfg_in_valid,
  output logic                 cfg_in_ready,
  output logic [31:0]          cfg_out_data,
  output logic                 cfg_out_valid,
  input  logic                 cfg_out_ready,

  input  logic                 scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and core reset
  logic [BANKS-1:0] bank_gclk;
  logic             top_gclk;
  logic             bank_core_rst_n;
  logic             rst_n;
  logic [BANKS-1:0] act;

  cpnc_clock_root u_clock_root (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .act        (act),
    .bank_gclk  (bank_gclk),
    .top_gclk   (top_gclk),
    .bank_rst_n (bank_core_rst_n),
    .rst_n      (rst_n)
  );

  // partitions
  logic [BANKS*WORD_BITS-1:0]         raw_data;
  logic [BANKS-1:0]                   raw_valid;
  logic [BANKS-1:0]                   raw_train;
  logic [BANKS-1:0]                   est_valid;
  logic [BANKS*PHASE_BITS-1:0]        est_phase;
  logic [BANKS*TONE_BITS-1:0]         est_tone_c;
  logic [BANKS*TONE_BITS-1:0]         est_tone_s;
  logic [BANKS*TAPS*WORD_BITS-1:0]    smp_data;
  logic                               smp_valid;
  logic [BANKS*LANES*CORR_BITS-1:0]   cor_data;
  logic [BANKS*TONE_BITS-1:0]         cor_tone_c;
  logic [BANKS*TONE_BITS-1:0]         cor_tone_s;
  logic [BANKS*WORD_BITS-1:0]         out_data;
  logic [BANKS-1:0]                   out_valid;
  logic [BANKS-1:0]                   sts_bank_reset;
  logic [BANKS-1:0]                   sts_slip;
  logic [WINDOW_LOG2_BITS-1:0]        window_log2;
  logic                               tone_enable;

  cpnc_bank u_bank0 (
    .bank_clk        (bank_clk0),
    .bank_rst_n      (bank_rst_n0),
    .adc_data        (adc_data0),
    .adc_valid       (adc_valid0),
    .core_clk        (core_clk),
    .core_gclk       (bank_gclk[0]),
    .core_rst_n      (bank_core_rst_n),
    .raw_data        (raw_data[0*WORD_BITS +: WORD_BITS]),
    .raw_valid       (raw_valid[0]),
    .raw_train       (raw_train[0]),
    .est_valid       (est_valid[0]),
    .est_phase       (est_phase[0*PHASE_BITS +: PHASE_BITS]),
    .est_tone_c      (est_tone_c[0*TONE_BITS +: TONE_BITS]),
    .est_tone_s      (est_tone_s[0*TONE_BITS +: TONE_BITS]),
    .act             (act[0]),
    .smp_data        (smp_data[0*TAPS*WORD_BITS +: TAPS*WORD_BITS]),
    .smp_valid       (smp_valid),
    .cor_data        (cor_data[0*LANES*CORR_BITS +: LANES*CORR_BITS]),
    .cor_tone_c      (cor_tone_c[0*TONE_BITS +: TONE_BITS]),
    .cor_tone_s      (cor_tone_s[0*TONE_BITS +: TONE_BITS]),
    .out_data        (out_data[0*WORD_BITS +: WORD_BITS]),
    .out_valid       (out_valid[0]),
    .ctl_window_log2 (window_log2),
    .ctl_tone_enable (tone_enable),
    .sts_bank_reset  (sts_bank_reset[0]),
    .sts_slip        (sts_slip[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out        (scan_out[0*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  cpnc_bank u_bank1 (
    .bank_clk        (bank_clk1),
    .bank_rst_n      (bank_rst_n1),
    .adc_data        (adc_data1),
    .adc_valid       (adc_valid1),
    .core_clk        (core_clk),
    .core_gclk       (bank_gclk[1]),
    .core_rst_n      (bank_core_rst_n),
    .raw_data        (raw_data[1*WORD_BITS +: WORD_BITS]),
    .raw_valid       (raw_valid[1]),
    .raw_train       (raw_train[1]),
    .est_valid       (est_valid[1]),
    .est_phase       (est_phase[1*PHASE_BITS +: PHASE_BITS]),
    .est_tone_c      (est_tone_c[1*TONE_BITS +: TONE_BITS]),
    .est_tone_s      (est_tone_s[1*TONE_BITS +: TONE_BITS]),
    .act             (act[1]),
    .smp_data        (smp_data[1*TAPS*WORD_BITS +: TAPS*WORD_BITS]),
    .smp_valid       (smp_valid),
    .cor_data        (cor_data[1*LANES*CORR_BITS +: LANES*CORR_BITS]),
    .cor_tone_c      (cor_tone_c[1*TONE_BITS +: TONE_BITS]),
    .cor_tone_s      (cor_tone_s[1*TONE_BITS +: TONE_BITS]),
    .out_data        (out_data[1*WORD_BITS +: WORD_BITS]),
    .out_valid       (out_valid[1]),
    .ctl_window_log2 (window_log2),
    .ctl_tone_enable (tone_enable),
    .sts_bank_reset  (sts_bank_reset[1]),
    .sts_slip        (sts_slip[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out        (scan_out[1*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  cpnc_bank u_bank2 (
    .bank_clk        (bank_clk2),
    .bank_rst_n      (bank_rst_n2),
    .adc_data        (adc_data2),
    .adc_valid       (adc_valid2),
    .core_clk        (core_clk),
    .core_gclk       (bank_gclk[2]),
    .core_rst_n      (bank_core_rst_n),
    .raw_data        (raw_data[2*WORD_BITS +: WORD_BITS]),
    .raw_valid       (raw_valid[2]),
    .raw_train       (raw_train[2]),
    .est_valid       (est_valid[2]),
    .est_phase       (est_phase[2*PHASE_BITS +: PHASE_BITS]),
    .est_tone_c      (est_tone_c[2*TONE_BITS +: TONE_BITS]),
    .est_tone_s      (est_tone_s[2*TONE_BITS +: TONE_BITS]),
    .act             (act[2]),
    .smp_data        (smp_data[2*TAPS*WORD_BITS +: TAPS*WORD_BITS]),
    .smp_valid       (smp_valid),
    .cor_data        (cor_data[2*LANES*CORR_BITS +: LANES*CORR_BITS]),
    .cor_tone_c      (cor_tone_c[2*TONE_BITS +: TONE_BITS]),
    .cor_tone_s      (cor_tone_s[2*TONE_BITS +: TONE_BITS]),
    .out_data        (out_data[2*WORD_BITS +: WORD_BITS]),
    .out_valid       (out_valid[2]),
    .ctl_window_log2 (window_log2),
    .ctl_tone_enable (tone_enable),
    .sts_bank_reset  (sts_bank_reset[2]),
    .sts_slip        (sts_slip[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out        (scan_out[2*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  cpnc_bank u_bank3 (
    .bank_clk        (bank_clk3),
    .bank_rst_n      (bank_rst_n3),
    .adc_data        (adc_data3),
    .adc_valid       (adc_valid3),
    .core_clk        (core_clk),
    .core_gclk       (bank_gclk[3]),
    .core_rst_n      (bank_core_rst_n),
    .raw_data        (raw_data[3*WORD_BITS +: WORD_BITS]),
    .raw_valid       (raw_valid[3]),
    .raw_train       (raw_train[3]),
    .est_valid       (est_valid[3]),
    .est_phase       (est_phase[3*PHASE_BITS +: PHASE_BITS]),
    .est_tone_c      (est_tone_c[3*TONE_BITS +: TONE_BITS]),
    .est_tone_s      (est_tone_s[3*TONE_BITS +: TONE_BITS]),
    .act             (act[3]),
    .smp_data        (smp_data[3*TAPS*WORD_BITS +: TAPS*WORD_BITS]),
    .smp_valid       (smp_valid),
    .cor_data        (cor_data[3*LANES*CORR_BITS +: LANES*CORR_BITS]),
    .cor_tone_c      (cor_tone_c[3*TONE_BITS +: TONE_BITS]),
    .cor_tone_s      (cor_tone_s[3*TONE_BITS +: TONE_BITS]),
    .out_data        (out_data[3*WORD_BITS +: WORD_BITS]),
    .out_valid       (out_valid[3]),
    .ctl_window_log2 (window_log2),
    .ctl_tone_enable (tone_enable),
    .sts_bank_reset  (sts_bank_reset[3]),
    .sts_slip        (sts_slip[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out        (scan_out[3*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  assign scan_out[SCAN_CHAINS-1:BANKS*SCAN_CHAINS_BANK] = '0;

  // partition status
  logic [BANKS-1:0] bank_reset;
  logic [BANKS-1:0] slip;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_reset <= '0;
      slip <= '0;
    end else begin
      bank_reset <= sts_bank_reset;
      slip <= sts_slip;
    end
  end

  // deskew
  logic [BANKS*DELAY_BITS-1:0]  delay;
  logic                         delay_changed;
  logic [SRAM_ADDR_BITS-1:0]    write_pointer;
  logic                         aligned;
  logic [BANKS-1:0]             lead_train_next;
  logic [BANKS-1:0]             lead_valid;
  logic [BANKS-1:0]             lead_train;
  logic [BANKS-1:0]             estimate_load;
  logic [BANKS*PHASE_BITS-1:0]  estimate_phase;
  logic [BANKS*TONE_BITS-1:0]   estimate_tone_c;
  logic [BANKS*TONE_BITS-1:0]   estimate_tone_s;

  cpnc_deskew u_deskew (
    .clk             (core_clk),
    .gclk            (top_gclk),
    .rst_n           (rst_n),
    .raw_data        (raw_data),
    .raw_valid       (raw_valid),
    .raw_train       (raw_train),
    .est_valid       (est_valid),
    .est_phase       (est_phase),
    .est_tone_c      (est_tone_c),
    .est_tone_s      (est_tone_s),
    .delay           (delay),
    .delay_changed   (delay_changed),
    .bank_reset      (bank_reset),
    .write_pointer   (write_pointer),
    .aligned         (aligned),
    .lead_train_next (lead_train_next),
    .lead_valid      (lead_valid),
    .lead_train      (lead_train),
    .estimate_load   (estimate_load),
    .estimate_phase  (estimate_phase),
    .estimate_tone_c (estimate_tone_c),
    .estimate_tone_s (estimate_tone_s),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid)
  );

  // training
  logic                         auto_align;
  logic                         train_update;
  logic [BANKS*DELAY_BITS-1:0]  train_delay;
  logic [BANKS*DELAY_BITS-1:0]  measured;
  logic [BANKS-1:0]             trained;
  logic                         skew_error;

  cpnc_training u_training (
    .clk           (core_clk),
    .gclk          (top_gclk),
    .rst_n         (rst_n),
    .raw_train     (raw_train),
    .write_pointer (write_pointer[DELAY_BITS-1:0]),
    .auto_align    (auto_align),
    .bank_reset    (bank_reset),
    .train_update  (train_update),
    .train_delay   (train_delay),
    .measured      (measured),
    .trained       (trained),
    .skew_error    (skew_error)
  );

  // interpolator
  logic [BANKS*PHASE_BITS-1:0]  phase;

  cpnc_interpolator u_interpolator (
    .clk             (top_gclk),
    .rst_n           (rst_n),
    .window_log2     (window_log2),
    .lead_train_next (lead_train_next),
    .lead_valid      (lead_valid),
    .lead_train      (lead_train),
    .estimate_load   (estimate_load),
    .estimate_phase  (estimate_phase),
    .estimate_tone_c (estimate_tone_c),
    .estimate_tone_s (estimate_tone_s),
    .cor_data        (cor_data),
    .cor_tone_c      (cor_tone_c),
    .cor_tone_s      (cor_tone_s),
    .phase           (phase)
  );

  // output
  cpnc_output u_output (
    .out_data  (out_data),
    .out_valid (out_valid),
    .eq_data   (eq_data),
    .eq_valid  (eq_valid)
  );

  // configuration
  cpnc_config u_config (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .auto_align    (auto_align),
    .tone_enable   (tone_enable),
    .window_log2   (window_log2),
    .delay         (delay),
    .delay_changed (delay_changed),
    .train_update  (train_update),
    .train_delay   (train_delay),
    .aligned       (aligned),
    .trained       (trained),
    .slip          (slip),
    .skew_error    (skew_error),
    .measured      (measured),
    .phase         (phase)
  );

endmodule
