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

endmodule
