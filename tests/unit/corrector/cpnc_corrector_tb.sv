`timescale 1ns / 1ps

module cpnc_corrector_tb;
  import cpnc_pkg::*;

  // cycles from smp_data to out_data
  localparam int LATENCY = (TAPS == 2) ? 3 : (TAPS == 3) ? 4 : 5;

  localparam int MAX_CYCLES = 4096;
  localparam int RESET = 0;
  localparam int VALID = 1;
  localparam int ENABLE = 2;
  localparam int TONE_C = 3;
  localparam int TONE_S = 11;
  localparam int CORRECTIONS = 19;
  localparam int SAMPLES = 99;
  localparam int RESULT = SAMPLES + TAPS * WORD_BITS;
  localparam int LINE_BITS = RESULT + WORD_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [TAPS*WORD_BITS-1:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [LANES*CORR_BITS-1:0] cor_data = '0;
  logic [TONE_BITS-1:0] cor_tone_c = '0;
  logic [TONE_BITS-1:0] cor_tone_s = '0;
  logic tone_enable = 1'b0;
  logic [WORD_BITS-1:0] out_data;
  logic out_valid;

  cpnc_corrector dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .cor_data    (cor_data),
    .cor_tone_c  (cor_tone_c),
    .cor_tone_s  (cor_tone_s),
    .tone_enable (tone_enable),
    .out_data    (out_data),
    .out_valid   (out_valid)
  );

  logic [LINE_BITS-1:0] stream [MAX_CYCLES];
  logic [31:0] counts [2];

  string folder;
  int cycles;
  int checked = 0;
  int errors = 0;

  always #0.4445 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/unit_corrector";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/stream.hex"}, stream);
    cycles = int'(counts[1]);
    if (counts[0] !== 32'(TAPS) || cycles <= LATENCY || cycles > MAX_CYCLES) begin
      $error("cannot use the vectors in %s: TAPS %0d against %0d, %0d cycles", folder, counts[0], TAPS, cycles);
      $display("BENCH FAIL");
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [LINE_BITS-1:0] line;
      line = stream[cycle];
      rst_n <= !line[RESET];
      smp_valid <= line[VALID];
      cor_tone_c <= line[TONE_C +: TONE_BITS];
      cor_tone_s <= line[TONE_S +: TONE_BITS];
      cor_data <= line[CORRECTIONS +: LANES*CORR_BITS];
      smp_data <= line[SAMPLES +: TAPS*WORD_BITS];

      // tone_enable is taken at the last stage, in the cycle before out_data
      if (cycle >= LATENCY - 1) begin
        tone_enable <= stream[cycle-LATENCY+1][ENABLE];
      end

      @(posedge clk);
      #0.1;
      if (cycle >= LATENCY - 1) begin
        check(cycle - LATENCY + 1, cycle);
      end
    end

    $display("%0d words checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // a word leaves valid when it entered valid and no reset met it on the way
  task automatic check(int word, int cycle);
    logic expected_valid;
    logic [WORD_BITS-1:0] expected_data;
    expected_valid = stream[word][VALID];
    for (int index = word; index <= cycle; index++) begin
      if (stream[index][RESET]) begin
        expected_valid = 1'b0;
      end
    end
    expected_data = stream[word][RESULT +: WORD_BITS];
    if (out_valid !== expected_valid) begin
      $error("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expected_valid);
      errors++;
    end else if (expected_valid) begin
      checked++;
      if (out_data !== expected_data) begin
        $error("cycle %0d: out_data %h, expected %h", cycle, out_data, expected_data);
        errors++;
      end
    end else if (out_data !== '0) begin
      // the lane registers drive eq_data, which must read zero while the word is invalid
      $error("cycle %0d: out_data %h while out_valid is low, expected zero", cycle, out_data);
      errors++;
    end
  endtask

endmodule
