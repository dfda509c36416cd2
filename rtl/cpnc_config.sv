module cpnc_config
  import cpnc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [31:0]                   cfg_in_data,
  input  logic                          cfg_in_valid,
  output logic                          cfg_in_ready,
  output logic [31:0]                   cfg_out_data,
  output logic                          cfg_out_valid,
  input  logic                          cfg_out_ready,
  output logic                          auto_align,
  output logic                          tone_enable,
  output logic [WINDOW_LOG2_BITS-1:0]   window_log2,
  output logic [BANKS*DELAY_BITS-1:0]   delay,
  output logic                          delay_changed,
  input  logic                          train_update,
  input  logic [BANKS*DELAY_BITS-1:0]   train_delay,
  input  logic                          aligned,
  input  logic [BANKS-1:0]              trained,
  input  logic [BANKS-1:0]              slip,
  input  logic                          skew_error,
  input  logic [BANKS*DELAY_BITS-1:0]   measured,
  input  logic [BANKS*PHASE_BITS-1:0]   phase
);

  logic stage_clear;
  logic stage_write;
  logic [3:0] stage_address;
  logic stage_read_only;
  logic stage_bad_value;
  logic commit;
  logic snapshot;
  logic [3:0] read_address;
  logic [31:0] read_data;

  cpnc_config_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .stage_clear     (stage_clear),
    .stage_write     (stage_write),
    .stage_address   (stage_address),
    .stage_read_only (stage_read_only),
    .stage_bad_value (stage_bad_value),
    .commit          (commit),
    .snapshot        (snapshot),
    .read_address    (read_address),
    .read_data       (read_data)
  );

  cpnc_register_file u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .stage_clear     (stage_clear),
    .stage_write     (stage_write),
    .stage_address   (stage_address),
    .stage_data      (cfg_in_data),
    .stage_read_only (stage_read_only),
    .stage_bad_value (stage_bad_value),
    .commit          (commit),
    .snapshot        (snapshot),
    .read_address    (read_address),
    .read_data       (read_data),
    .auto_align      (auto_align),
    .tone_enable     (tone_enable),
    .window_log2     (window_log2),
    .delay           (delay),
    .delay_changed   (delay_changed),
    .train_update    (train_update),
    .train_delay     (train_delay),
    .aligned         (aligned),
    .trained         (trained),
    .slip            (slip),
    .skew_error      (skew_error),
    .measured        (measured),
    .phase           (phase)
  );

endmodule
