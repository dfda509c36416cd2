module cpnc_interpolator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpnc_pkg::*;

  localparam int ENTRIES = 6000;
  localparam int LATENCY = 5;
  localparam int WINDOW_STAGE = 3;
  localparam int ERROR_LIMIT = 10;

  logic [143:0] entries [ENTRIES];
  logic [383:0] expect_words [ENTRIES];

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic [WINDOW_LOG2_BITS-1:0]       window_log2 = 4'd6;
  logic [BANKS-1:0]                  lead_train_next = '0;
  logic [BANKS-1:0]                  lead_valid = '0;
  logic [BANKS-1:0]                  lead_train = '0;
  logic [BANKS-1:0]                  estimate_load = '0;
  logic [BANKS*PHASE_BITS-1:0]       estimate_phase = '0;
  logic [BANKS*TONE_BITS-1:0]        estimate_tone_c = '0;
  logic [BANKS*TONE_BITS-1:0]        estimate_tone_s = '0;
  logic [BANKS*LANES*CORR_BITS-1:0]  cor_data;
  logic [BANKS*TONE_BITS-1:0]        cor_tone_c;
  logic [BANKS*TONE_BITS-1:0]        cor_tone_s;
  logic [BANKS*PHASE_BITS-1:0]       phase;

  cpnc_interpolator dut (
    .clk             (clk),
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

  always #0.5 clk = !clk;

  function automatic logic [34:0] bank_field(int entry, int bank);
    return entries[entry][35*bank +: 35];
  endfunction

  int errors = 0;
  int checked = 0;

  // inputs of cycle y, set just after its edge: the lead read of entry y, stage 1 of
  // entry y-1 and the window of stage 3
  task automatic drive(int cycle);
    for (int b = 0; b < BANKS; b++) begin
      logic [34:0] lead;
      logic [34:0] previous;

      lead = (cycle < ENTRIES) ? bank_field(cycle, b) : '0;
      lead_train_next[b] = lead[34];
      estimate_load[b] = lead[32];
      estimate_phase[b*PHASE_BITS +: PHASE_BITS] = lead[31:16];
      if (cycle > 0 && cycle <= ENTRIES) begin
        previous = bank_field(cycle - 1, b);
        lead_valid[b] = previous[33];
        lead_train[b] = previous[34];
        if (previous[32]) begin
          estimate_tone_c[b*TONE_BITS +: TONE_BITS] = previous[15:8];
          estimate_tone_s[b*TONE_BITS +: TONE_BITS] = previous[7:0];
        end
      end
    end
    if (cycle >= WINDOW_STAGE && cycle < ENTRIES + WINDOW_STAGE) begin
      window_log2 = entries[cycle - WINDOW_STAGE][143:140];
    end
  endtask

  task automatic check(int entry);
    logic [383:0] seen;

    for (int b = 0; b < BANKS; b++) begin
      seen[80*b +: 80] = cor_data[b*LANES*CORR_BITS +: LANES*CORR_BITS];
      seen[320 + 16*b +: 16] = {cor_tone_c[b*TONE_BITS +: TONE_BITS], cor_tone_s[b*TONE_BITS +: TONE_BITS]};
    end
    checked++;
    if (seen !== expect_words[entry]) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("BENCH FAIL entry %0d: expected %h, seen %h", entry, expect_words[entry], seen);
      end
    end
  endtask

  initial begin
    $readmemh("tests/cases/unit_interpolator/entries.hex", entries);
    $readmemh("tests/cases/unit_interpolator/expect.hex", expect_words);
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < ENTRIES + LATENCY; cycle++) begin
      #0.1;
      rst_n = 1'b1;
      drive(cycle);
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check(cycle - LATENCY);
      end
      @(posedge clk);
    end
    $display("interpolator: %0d entries checked, %0d differ", checked, errors);
    if (errors != 0 || checked != ENTRIES) begin
      $error("interpolator results differ from the reference model");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
