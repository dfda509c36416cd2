module cpnc_output
  import cpnc_pkg::*;
(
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

  // every partition's valid pipeline takes the same smp_valid and core reset, so bank 0's, whose
  // pins are next to eq_valid, stands for all four
  assign eq_data = samples;
  assign eq_valid = out_valid[0];

endmodule
