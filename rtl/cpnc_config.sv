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

  // port registers
  logic [31:0] request_data;
  logic request_valid;
  logic request_ready;
  logic [31:0] response_data;
  logic response_valid;
  logic response_ready;

  cpnc_skid_input u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (cfg_in_data),
    .in_valid  (cfg_in_valid),
    .in_ready  (cfg_in_ready),
    .out_data  (request_data),
    .out_valid (request_valid),
    .out_ready (request_ready)
  );

  cpnc_skid_output u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (response_data),
    .in_valid  (response_valid),
    .in_ready  (response_ready),
    .out_data  (cfg_out_data),
    .out_valid (cfg_out_valid),
    .out_ready (cfg_out_ready)
  );

  // parser and registers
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
    .in_data         (request_data),
    .in_valid        (request_valid),
    .in_ready        (request_ready),
    .out_data        (response_data),
    .out_valid       (response_valid),
    .out_ready       (response_ready),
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
    .stage_data      (request_data),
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
