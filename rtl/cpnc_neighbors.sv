module cpnc_neighbors
  import cpnc_pkg::*;
(
  input  logic                            clk,
  input  logic [BANKS*WORD_BITS-1:0]      read_data,
  input  logic [BANKS-1:0]                read_valid,
  output logic [BANKS*TAPS*WORD_BITS-1:0] smp_data
);

  localparam int OWN = TAPS - 2;
  localparam int ABOVE = TAPS - 1;

  logic [LANES-1:0][SAMPLE_BITS-1:0] word [BANKS];
  logic [LANES-1:0][SAMPLE_BITS-1:0] bank0_next;
  logic [LANES-1:0][SAMPLE_BITS-1:0] bank0_word;

  logic [BANKS-1:0][TAPS-1:0][LANES-1:0][SAMPLE_BITS-1:0] taps;

  // bank 0 is read one entry ahead and held, the other banks are used as read
  assign bank0_next = read_valid[0] ? read_data[WORD_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    bank0_word <= bank0_next;
  end

  assign word[0] = bank0_word;

  for (genvar b = 1; b < BANKS; b++) begin : g_word
    assign word[b] = read_valid[b] ? read_data[b*WORD_BITS +: WORD_BITS] : '0;
  end

  // own sample and k+1
  for (genvar b = 0; b < BANKS; b++) begin : g_own
    assign taps[b][OWN] = word[b];
  end

  for (genvar b = 0; b < BANKS - 1; b++) begin : g_above
    assign taps[b][ABOVE] = word[b+1];
  end

  assign taps[BANKS-1][ABOVE] = {bank0_next[0], word[0][LANES-1:1]};

  // lane 7 of the previous entry, for the k-1 and k-3 words at lane 0
  localparam int FIRST_LAST = (TAPS == 4) ? 1 : BANKS - 1;

  logic [SAMPLE_BITS-1:0] last [FIRST_LAST:BANKS-1];

  if (TAPS >= 3) begin : g_last
    for (genvar b = FIRST_LAST; b < BANKS; b++) begin : g_bank
      always_ff @(posedge clk) begin
        last[b] <= word[b][LANES-1];
      end
    end
  end

  // k-1
  if (TAPS >= 3) begin : g_below
    localparam int BELOW = TAPS - 3;

    assign taps[0][BELOW] = {word[BANKS-1][LANES-2:0], last[BANKS-1]};

    for (genvar b = 1; b < BANKS; b++) begin : g_bank
      assign taps[b][BELOW] = word[b-1];
    end
  end

  // k-3
  if (TAPS == 4) begin : g_far
    for (genvar b = 0; b < BANKS - 1; b++) begin : g_bank
      assign taps[b][0] = {word[b+1][LANES-2:0], last[b+1]};
    end

    assign taps[BANKS-1][0] = word[0];
  end

  assign smp_data = taps;

endmodule
