// activity of the top for power: +test=dark holds every valid low after the reset,
// +test=workload plays the workload streams; the window is written to +vcd=FILE
// verilator lint_off UNUSEDSIGNAL
module cpnc_power_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int BANK_COUNT = 4;
  localparam int HALF_PERIOD = 444;
  localparam int STREAM_DEPTH = 8192;
  localparam int RESET_CYCLES = 20;

  // the window starts once the gates of a dark channel have closed (128 cycles after the
  // reset pipeline) and once the workload's output runs
  localparam int WINDOW_START = 400;
  localparam int WINDOW_CYCLES = 500;

  // ADC words change this long after their bank clock's edge
  localparam int DATA_DELAY = 100;

  logic         core_clk;
  logic         core_rst_n;
  logic [3:0]   bank_clk;
  logic [3:0]   bank_rst_n;
  logic [63:0]  adc_data [BANK_COUNT];
  logic [3:0]   adc_valid;
  logic [255:0] eq_data;
  logic         eq_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic [19:0]  scan_out;

  cpnc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bank_clk0     (bank_clk[0]),
    .bank_clk1     (bank_clk[1]),
    .bank_clk2     (bank_clk[2]),
    .bank_clk3     (bank_clk[3]),
    .bank_rst_n0   (bank_rst_n[0]),
    .bank_rst_n1   (bank_rst_n[1]),
    .bank_rst_n2   (bank_rst_n[2]),
    .bank_rst_n3   (bank_rst_n[3]),
    .adc_data0     (adc_data[0]),
    .adc_data1     (adc_data[1]),
    .adc_data2     (adc_data[2]),
    .adc_data3     (adc_data[3]),
    .adc_valid0    (adc_valid[0]),
    .adc_valid1    (adc_valid[1]),
    .adc_valid2    (adc_valid[2]),
    .adc_valid3    (adc_valid[3]),
    .eq_data       (eq_data),
    .eq_valid      (eq_valid),
    .cfg_in_data   (32'd0),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // bank streams
  logic [64:0] stream0 [STREAM_DEPTH];
  logic [64:0] stream1 [STREAM_DEPTH];
  logic [64:0] stream2 [STREAM_DEPTH];
  logic [64:0] stream3 [STREAM_DEPTH];

  logic lit;

  initial begin
    lit = 1'b0;
    if ($test$plusargs("test=workload")) begin
      lit = 1'b1;
      $readmemh("tests/cases/workload/bank0.hex", stream0);
      $readmemh("tests/cases/workload/bank1.hex", stream1);
      $readmemh("tests/cases/workload/bank2.hex", stream2);
      $readmemh("tests/cases/workload/bank3.hex", stream3);
    end else if (!$test$plusargs("test=dark")) begin
      $error("no +test=dark or +test=workload");
      $finish;
    end
  end

  // clocks, the bank clocks at fixed phases
  initial begin
    core_clk = 1'b0;
    forever #(HALF_PERIOD) core_clk = !core_clk;
  end

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_clock
    initial begin
      bank_clk[bank] = 1'b0;
      #(bank * 222);
      forever #(HALF_PERIOD) bank_clk[bank] = !bank_clk[bank];
    end
  end

  function automatic logic [64:0] stream_word(int bank, int line);
    case (bank)
      0: return stream0[line];
      1: return stream1[line];
      2: return stream2[line];
      default: return stream3[line];
    endcase
  endfunction

  // ADC words from the reset's release on; zero words while dark
  logic running;

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    int line;

    initial begin
      line = 0;
      adc_valid[bank] = 1'b0;
      adc_data[bank] = '0;
    end

    always @(posedge bank_clk[bank]) begin
      logic [64:0] word;
      word = (lit && running) ? stream_word(bank, line) : '0;
      if (lit && running) begin
        line <= line + 1;
      end
      adc_valid[bank] <= #(DATA_DELAY) word[64];
      adc_data[bank] <= #(DATA_DELAY) word[63:0];
    end
  end

  initial begin
    string vcd_file;
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "power.vcd";
    end
    running = 1'b0;
    core_rst_n = 1'b0;
    bank_rst_n = '0;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(HALF_PERIOD / 2);
    core_rst_n = 1'b1;
    bank_rst_n = '1;
    running = 1'b1;

    repeat (WINDOW_START) @(posedge core_clk);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    repeat (WINDOW_CYCLES) @(posedge core_clk);
    $display("window of %0d cycles from %0t, eq_valid %b", WINDOW_CYCLES, $time - WINDOW_CYCLES * 2 * HALF_PERIOD,
             eq_valid);
    $finish;
  end

endmodule
