module cpnc_output
  import cpnc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [BANKS*WORD_BITS-1:0] out_data,
  input  logic [BANKS-1:0]           out_valid,
  output logic [BANKS*WORD_BITS-1:0] eq_data,
  output logic                       eq_valid
);

  // sample j of the cycle is bank j mod 4, lane j div 4
  logic [BANKS*WORD_BITS-1:0] samples;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < LANES; p++) begin : g_lane
      assign samples[(p*BANKS+b)*SAMPLE_BITS +: SAMPLE_BITS] = out_data[(b*LANES+p)*SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_data <= '0;
    end else begin
      eq_valid <= &out_valid;
      eq_data <= (&out_valid) ? samples : '0;
    end
  end

endmodule
