module cpnc_clock_root_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpnc_pkg::*;

  localparam int HOLD_EDGES = 129;
  localparam int HOLD_PULSES = 200;

  int seed = 1;

  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic [BANKS-1:0] act = '0;
  logic [BANKS-1:0] bank_gclk;
  logic             top_gclk;
  logic             bank_rst_n;
  logic             rst_n;

  cpnc_clock_root dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .act        (act),
    .bank_gclk  (bank_gclk),
    .top_gclk   (top_gclk),
    .bank_rst_n (bank_rst_n),
    .rst_n      (rst_n)
  );

  always #0.5 core_clk = !core_clk;

  // gated edges, and gated edges late in the reset, once every flop of the root is known
  bit late_reset = 1'b0;
  int top_edges = 0;
  int bank_edges [BANKS] = '{default: 0};
  int reset_edges = 0;

  always @(posedge top_gclk) begin
    top_edges++;
    if (late_reset && rst_n === 1'b0) begin
      reset_edges++;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_count
    always @(posedge bank_gclk[b]) begin
      bank_edges[b]++;
    end
  end

  int errors = 0;

  task automatic expect_edges(string name, int count);
    if (top_edges != count) begin
      errors++;
      $display("BENCH FAIL %s: %0d gated edges, expected %0d", name, top_edges, count);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (bank_edges[b] != top_edges) begin
        errors++;
        $display("BENCH FAIL %s: bank %0d has %0d gated edges, the top %0d", name, b, bank_edges[b], top_edges);
      end
    end
  endtask

  task automatic clear_counts();
    top_edges = 0;
    bank_edges = '{default: 0};
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // activity hold, edge by edge: a gated edge exactly 1 to HOLD_EDGES edges after the last edge that saw act
  bit hold_check = 1'b0;
  int edge_count = 0;
  int last_act_edge = -1000;
  int hold_edges = 0;
  int hold_misses = 0;

  always @(posedge core_clk) begin
    int this_edge;
    int since;
    bit seen;
    bit expected;
    this_edge = ++edge_count;
    seen = |act;
    since = this_edge - last_act_edge;
    expected = since >= 1 && since <= HOLD_EDGES;
    if (seen) begin
      last_act_edge = this_edge;
    end
    #0.05;
    if (hold_check) begin
      hold_edges++;
      if ((top_gclk === 1'b1) != expected) begin
        hold_misses++;
        errors++;
        if (hold_misses <= 5) begin
          $display("BENCH FAIL activity hold: %0s gated edge %0d edges after act was last seen, expected edges 1 to %0d after it",
                   expected ? "no" : "a", since, HOLD_EDGES);
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // dark channel: the gates open for the reset alone
    cycles(6);
    late_reset = 1'b1;
    cycles(4);
    if (reset_edges != 4) begin
      errors++;
      $display("BENCH FAIL %0d gated edges in 4 cycles of reset", reset_edges);
    end
    // two synchronizer stages, then the partitions' copy and the top's copy
    core_rst_n = 1'b1;
    cycles(3);
    if (bank_rst_n !== 1'b1 || rst_n !== 1'b0) begin
      errors++;
      $display("BENCH FAIL the partition copy must leave reset one cycle ahead of the top's");
    end
    cycles(20);
    clear_counts();
    cycles(300);
    expect_edges("dark after reset", 0);

    // one cycle of act on one bank holds every gate open for 128 cycles after it is seen
    act[2] = 1'b1;
    cycles(1);
    act[2] = 1'b0;
    cycles(300);
    expect_edges("single act", HOLD_EDGES);

    // act held high, then released
    clear_counts();
    act = 4'b1001;
    cycles(50);
    act = '0;
    cycles(300);
    expect_edges("act for 50 cycles", 49 + HOLD_EDGES);

    // scan shift opens the gates
    clear_counts();
    scan_en = 1'b1;
    cycles(20);
    scan_en = 1'b0;
    cycles(5);
    expect_edges("scan_en", 20);

    // act pulses on random banks, at gaps that fall inside, at and beyond the hold
    cycles(300);
    hold_check = 1'b1;
    for (int pulse = 0; pulse < HOLD_PULSES; pulse++) begin
      act = BANKS'(1 + $urandom % ((1 << BANKS) - 1));
      cycles(1 + $urandom % 4);
      act = '0;
      case ($urandom % 4)
        0: cycles(1 + $urandom % 20);
        1: cycles(HOLD_EDGES - 3 + $urandom % 6);
        default: cycles(1 + $urandom % 300);
      endcase
    end
    cycles(300);
    hold_check = 1'b0;
    $display("activity hold checked at %0d edges, %0d wrong", hold_edges, hold_misses);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("gated clocks differ from the rules");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
