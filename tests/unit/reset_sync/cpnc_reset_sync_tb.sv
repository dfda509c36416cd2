module cpnc_reset_sync_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TRIALS = 400;
  localparam int REPORTS = 5;

  int seed = 1;

  logic clk = 1'b0;
  logic clock_on = 1'b1;
  logic async_rst_n = 1'b1;
  logic sync_rst_n;

  cpnc_reset_sync dut (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  // a stopped clock rests low
  always #0.5 clk = clock_on ? !clk : 1'b0;

  int errors = 0;
  int assert_misses = 0;
  int hold_misses = 0;
  int release_misses = 0;
  int stopped_trials = 0;
  int short_trials = 0;

  task automatic miss(inout int misses, input string message);
    misses++;
    errors++;
    if (misses <= REPORTS) begin
      $display("BENCH FAIL %s", message);
    end
  endtask

  // a time inside the cycle, clear of both clock edges
  function automatic real inside_cycle();
    return 0.05 + 0.4 * ($urandom % 1000) / 1000.0;
  endfunction

  task automatic assert_reset(string when);
    async_rst_n = 1'b0;
    #0.01;
    if (sync_rst_n !== 1'b0) begin
      miss(assert_misses, $sformatf("reset assertion: sync_rst_n is %b 10 ps after async_rst_n fell %0s", sync_rst_n, when));
    end
  endtask

  task automatic check_release();
    @(posedge clk);
    #0.01;
    if (sync_rst_n !== 1'b0) begin
      miss(release_misses, "reset release: sync_rst_n high on the first rising edge after the release");
    end
    @(posedge clk);
    #0.01;
    if (sync_rst_n !== 1'b1) begin
      miss(release_misses, $sformatf("reset release: sync_rst_n is %b after the second rising edge after the release", sync_rst_n));
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // known state
    #0.2;
    async_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.3;
    async_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    for (int trial = 0; trial < TRIALS; trial++) begin
      int kind;
      kind = $urandom % 4;
      repeat (2 + $urandom % 6) @(posedge clk);

      if (kind == 0) begin
        // asserted with the clock stopped, released once it runs again
        stopped_trials++;
        clock_on = 1'b0;
        #(2.0 + inside_cycle());
        assert_reset("with the clock stopped");
        #(1.0 + inside_cycle());
        if (sync_rst_n !== 1'b0) begin
          miss(hold_misses, "reset hold: sync_rst_n high with the clock stopped and async_rst_n low");
        end
        clock_on = 1'b1;
        repeat (1 + $urandom % 3) @(posedge clk);
        #(inside_cycle());
        async_rst_n = 1'b1;
        check_release();
      end else if (kind == 1) begin
        // a pulse between two rising edges
        short_trials++;
        #(inside_cycle() / 2.0);
        assert_reset("between two rising edges");
        #(inside_cycle());
        async_rst_n = 1'b1;
        check_release();
      end else begin
        // held for some cycles
        int held;
        held = 1 + $urandom % 6;
        #(inside_cycle());
        assert_reset("in mid-cycle");
        repeat (held) begin
          @(posedge clk);
          #0.01;
          if (sync_rst_n !== 1'b0) begin
            miss(hold_misses, "reset hold: sync_rst_n high while async_rst_n is low");
          end
        end
        #(inside_cycle());
        async_rst_n = 1'b1;
        check_release();
      end
    end

    $display("%0d resets, %0d with the clock stopped, %0d shorter than a cycle", TRIALS, stopped_trials, short_trials);
    $display("misses: %0d assertion, %0d hold, %0d release", assert_misses, hold_misses, release_misses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("reset synchronizer differs from the rules");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
