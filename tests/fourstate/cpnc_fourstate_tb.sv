// the control outputs, clocks, resets and valids are traced for the four-state judge
// verilator lint_off UNUSEDSIGNAL
module cpnc_fourstate_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int BANK_COUNT = 4;
  localparam int HALF_PERIOD = 444;
  localparam int STREAM_DEPTH = 4096;
  localparam int RESET_CYCLES = 20;
  localparam int DARK_CYCLES = 300;
  localparam int LIT_CYCLES = 400;

  // dark_train lights every bank with its training word at reference cycle 1,000;
  // the streams start shortly before, so each bank keeps its own skew
  localparam int FIRST_LINE = 990;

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
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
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
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // bank streams
  logic [64:0] stream0 [STREAM_DEPTH];
  logic [64:0] stream1 [STREAM_DEPTH];
  logic [64:0] stream2 [STREAM_DEPTH];
  logic [64:0] stream3 [STREAM_DEPTH];

  initial begin
    $readmemh("tests/cases/dark_train/bank0.hex", stream0);
    $readmemh("tests/cases/dark_train/bank1.hex", stream1);
    $readmemh("tests/cases/dark_train/bank2.hex", stream2);
    $readmemh("tests/cases/dark_train/bank3.hex", stream3);
  end

  // clocks, the bank clocks at fixed phases
  localparam int PHASES [BANK_COUNT] = '{0, 310, 555, 777};

  initial begin
    core_clk = 1'b0;
    forever #(HALF_PERIOD) core_clk = !core_clk;
  end

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_clock
    initial begin
      bank_clk[bank] = 1'b0;
      #(PHASES[bank]);
      forever #(HALF_PERIOD) bank_clk[bank] = !bank_clk[bank];
    end
  end

  // ADC words, dark until lit
  logic lit = 1'b0;

  function automatic logic [64:0] stream_word(int bank, int line);
    case (bank)
      0: return stream0[line];
      1: return stream1[line];
      2: return stream2[line];
      default: return stream3[line];
    endcase
  endfunction

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    int line;

    initial begin
      line = FIRST_LINE;
      adc_valid[bank] = 1'b0;
      adc_data[bank] = '0;
    end

    always @(posedge bank_clk[bank]) begin
      logic [64:0] word;
      word = lit ? stream_word(bank, line) : '0;
      if (lit) begin
        line <= line + 1;
      end
      adc_valid[bank] <= #(DATA_DELAY) word[64];
      adc_data[bank] <= #(DATA_DELAY) word[63:0];
    end
  end

  // one read of ID, CONTROL and WINDOW, so that a response leaves on cfg_out
  task automatic send(logic [31:0] word);
    @(negedge core_clk);
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (cfg_in_ready !== 1'b1);
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
  endtask

  initial begin
    string vcd_file;
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "fourstate.vcd";
    end
    $dumpfile(vcd_file);
    $dumpvars(1, cpnc_fourstate_tb);
    core_rst_n = 1'b0;
    bank_rst_n = '0;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(HALF_PERIOD / 2);
    core_rst_n = 1'b1;
    bank_rst_n = '1;

    repeat (20) @(posedge core_clk);
    send(32'ha54003e6);
    send(32'h86d367c3);

    repeat (DARK_CYCLES - 20) @(posedge core_clk);
    lit = 1'b1;
    repeat (LIT_CYCLES) @(posedge core_clk);
    $finish;
  end

endmodule
