`timescale 1ps / 1fs

module cpnc_capture_drift_tb;
  import cpnc_pkg::*;

  localparam real PERIOD = 888.889;
  localparam int SETTLE_CYCLES = 400;
  localparam int HOLD_CYCLES = 300;

  real phase_ps = 300.0;
  real late_ps = 0.0;
  real early_ps = 0.0;
  real ramp_ps = 2.0;
  int expect_slip = 0;

  logic core_clk = 1'b0;
  logic bank_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic bank_rst_n = 1'b0;
  logic [WORD_BITS-1:0] adc_data = '0;
  logic adc_valid = 1'b0;

  logic bank_reset_n;
  logic bank_core_reset_n;
  logic core_reset_n;
  logic [WORD_BITS-1:0] raw_data;
  logic raw_valid;
  logic raw_train;
  logic act;
  logic slip;

  // reset paths as in the partition
  cpnc_reset_sync u_bank_reset_sync (
    .clk         (bank_clk),
    .async_rst_n (bank_rst_n),
    .sync_rst_n  (bank_reset_n)
  );

  cpnc_reset_sync u_bank_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (bank_rst_n),
    .sync_rst_n  (bank_core_reset_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  cpnc_capture dut (
    .bank_clk        (bank_clk),
    .bank_rst_n      (bank_reset_n),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .bank_core_rst_n (bank_core_reset_n),
    .scan_en         (1'b0),
    .raw_data        (raw_data),
    .raw_valid       (raw_valid),
    .raw_train       (raw_train),
    .act             (act),
    .slip            (slip)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // the bank clock's offset from its start: later by late_ps and back, then earlier by early_ps and back
  real offset = 0.0;
  int stage = 0;
  int held = 0;
  int bank_cycle = 0;

  function automatic real toward(real value, real target);
    if (value < target) begin
      return (value + ramp_ps < target) ? value + ramp_ps : target;
    end
    return (value - ramp_ps > target) ? value - ramp_ps : target;
  endfunction

  task automatic step_offset();
    real target [4];
    target = '{late_ps, 0.0, -early_ps, 0.0};
    if (bank_cycle < SETTLE_CYCLES || stage >= 4) begin
      return;
    end
    if (offset != target[stage]) begin
      offset = toward(offset, target[stage]);
    end else if (held < HOLD_CYCLES) begin
      held++;
    end else begin
      held = 0;
      stage++;
    end
  endtask

  initial begin
    void'($value$plusargs("phase_ps=%f", phase_ps));
    void'($value$plusargs("late_ps=%f", late_ps));
    void'($value$plusargs("early_ps=%f", early_ps));
    void'($value$plusargs("slip=%d", expect_slip));
    $display("capture drift: phase %0.1f ps, later by %0.1f ps, earlier by %0.1f ps, slip %0s",
             phase_ps, late_ps, early_ps, expect_slip ? "expected" : "not allowed");
    #(phase_ps);
    forever begin
      bank_clk = 1'b1;
      bank_cycle++;
      step_offset();
      #(PERIOD / 2.0);
      bank_clk = 1'b0;
      #(phase_ps + bank_cycle * PERIOD + offset - $realtime);
    end
  end

  // every bank cycle carries a valid word
  always @(posedge bank_clk) begin
    #(50.0);
    adc_valid <= 1'b1;
    adc_data <= adc_data + 1'b1;
  end

  // judge the slip flag once the clock is back at its start phase
  int errors = 0;
  int slip_cycle = -1;
  int core_cycle = 0;

  // both resets at the start, so that the four-state run begins from known pointers
  initial begin
    repeat (10) @(posedge core_clk);
    bank_rst_n = 1'b1;
    core_rst_n = 1'b1;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (slip === 1'b1 && slip_cycle < 0) begin
      slip_cycle = core_cycle;
      $display("slip set at core cycle %0d, bank clock offset %0.1f ps", core_cycle, offset);
      if (expect_slip == 0) begin
        $error("slip margin: slip set at an offset of %0.1f ps, inside the drift the buffer takes", offset);
        errors++;
      end
    end
    if (stage >= 4) begin
      if (expect_slip != 0 && slip_cycle < 0) begin
        $error("slip report: no slip after moves of %0.1f ps later and %0.1f ps earlier", late_ps, early_ps);
        errors++;
      end
      $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
      $finish;
    end
  end

endmodule
