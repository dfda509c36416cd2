`timescale 1ns / 1ps

module cpnc_estimator_tb;
  import cpnc_pkg::*;

  localparam int MAX_CYCLES = 32768;
  localparam int MAX_ESTIMATES = 1024;
  localparam int START_CYCLES = 4;
  localparam int VALID = 68;
  localparam int TRAIN = 69;
  localparam int RESET = 70;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [WORD_BITS-1:0] raw_data = '0;
  logic raw_valid = 1'b0;
  logic raw_train = 1'b0;
  logic [WINDOW_LOG2_BITS-1:0] window_log2 = 4'd6;
  logic est_valid;
  logic [PHASE_BITS-1:0] est_phase;
  logic [TONE_BITS-1:0] est_tone_c;
  logic [TONE_BITS-1:0] est_tone_s;

  cpnc_estimator dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .raw_data    (raw_data),
    .raw_valid   (raw_valid),
    .raw_train   (raw_train),
    .window_log2 (window_log2),
    .est_valid   (est_valid),
    .est_phase   (est_phase),
    .est_tone_c  (est_tone_c),
    .est_tone_s  (est_tone_s)
  );

  logic [71:0] stream [MAX_CYCLES];
  logic [63:0] estimates [MAX_ESTIMATES];
  logic [31:0] counts [2];

  int cycles;
  int expected;
  int cycle = 0;
  int checked = 0;
  int errors = 0;

  always #0.4445 clk = ~clk;

  initial begin
    $readmemh("tests/cases/unit_estimator/counts.hex", counts);
    $readmemh("tests/cases/unit_estimator/stream.hex", stream);
    $readmemh("tests/cases/unit_estimator/estimates.hex", estimates);
    cycles = int'(counts[0]);
    expected = int'(counts[1]);
    if (cycles < 1 || cycles > MAX_CYCLES || expected < 1 || expected > MAX_ESTIMATES) begin
      $error("cannot read the vectors: %0d cycles, %0d estimates", cycles, expected);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // line n is presented in cycle START_CYCLES + n
  always @(posedge clk) begin
    int line;
    line = cycle - START_CYCLES + 1;
    cycle <= cycle + 1;
    if (line < 0) begin
      rst_n <= 1'b0;
    end else if (line < cycles) begin
      rst_n <= !stream[line][RESET];
      raw_data <= stream[line][63:0];
      window_log2 <= stream[line][67:64];
      raw_valid <= stream[line][VALID];
      raw_train <= stream[line][TRAIN];
    end else begin
      rst_n <= 1'b1;
      raw_data <= '0;
      raw_valid <= 1'b0;
      raw_train <= 1'b0;
    end
  end

  // an estimate is due EST_LATENCY cycles after its window's last word
  always @(negedge clk) begin
    int due;
    due = -1;
    if (checked < expected) begin
      due = START_CYCLES + int'(estimates[checked][63:32]) + EST_LATENCY;
    end
    if (cycle > START_CYCLES && $isunknown(est_valid)) begin
      $error("est_valid unknown in cycle %0d", cycle);
      errors++;
    end
    if (est_valid === 1'b1) begin
      if (cycle != due) begin
        $error("estimate in cycle %0d, next one due in cycle %0d", cycle, due);
        errors++;
      end else if ({est_phase, est_tone_c, est_tone_s} !== estimates[checked][31:0]) begin
        $error("estimate %0d: phase %h tone_c %h tone_s %h, expected %h", checked, est_phase,
               est_tone_c, est_tone_s, estimates[checked][31:0]);
        errors++;
      end
      if (cycle == due) begin
        checked++;
      end
    end else if (cycle == due) begin
      $error("estimate %0d missing in cycle %0d", checked, due);
      errors++;
      checked++;
    end
  end

  always @(posedge clk) begin
    if (cycle == START_CYCLES + cycles + 2 * EST_LATENCY) begin
      if (checked != expected) begin
        $error("%0d of %0d estimates seen", checked, expected);
        errors++;
      end
      $display("%0d cycles, %0d estimates checked, %0d errors", cycles, checked, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

endmodule
