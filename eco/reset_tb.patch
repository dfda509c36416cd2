--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,8 +58,9 @@
    * - ``+test=dark``
      - dark and wake with the first and last valid words checked; a bank
        reset on the dark channel, after which the output stays invalid
-       because no training word follows; then a core reset on a dark channel
-       (``dark_train``) and light with training, bit exact; then the
+       because no training word follows; then a core reset on a dark channel,
+       read lit for the hold after it and dark after the hold, and light with
+       training (``dark_train``), bit exact; then the
        ``status`` run, because the bench holds at most twelve runs for
        sign-off
      - 3, 4, 12
@@ -71,7 +72,8 @@
        six bursts; a reset of each bank in mid-traffic with reads stepped
        across its fall and its rise; a core reset with the traffic going on,
        after which the first read sees every field live, and one that stops
-       the traffic, after which the channel reads dark at once; prints a
+       the traffic, after which the channel reads lit with ``active`` clear
+       and then dark once the hold has run out; prints a
        ``STATUS_READ`` line for each read
      -
    * - ``+test=config``
@@ -213,8 +215,9 @@
 read's CRC word: 1 where the ranges fix it at 1, 0 where they fix it at 0, and
 either value inside a range. The bank's rising and falling edges and the core
 clock's are taken to within 2 ps, the bench's rounding. After a core reset the
-fields count as live from 3.5 to 5.5 cycles after the release, which
-includes the fifth edge after it.
+fields count as live from 2.5 to 4.5 cycles after the release, which
+includes the fourth edge after it, and ``lit`` is held for the hold from
+there as if an ``active`` bit had been set in the cycle before.
 
 The core reset passes through synchronous stages, so its effects are judged
 from the seventh clock edge after it is asserted, and ``cfg_in_ready`` must
@@ -300,6 +303,11 @@
 (``build/reset_word``) and judges its table with ``scripts/reset_word.py``. A
 failing rule passes the judgement only while ``signoff/pending`` names it in
 a row under ``reset_word``, and such a row must go once its rule passes.
+``make reset-word-eco2`` runs it on the RTL of release 1.3.2, where every rule
+must pass. A netlist has no ``rst_n`` net, so with ``RESET_WORD_NETLIST``
+defined the bench reads the unit's reset as the inverted output of the top's
+reset register, ``u_clock_root.rst_n$_DFF_P_``
+(``make reset-word-eco2-netlist``).
 ``make reset-word-demo`` runs the bench with ``+model_kept``, a model that
 keeps the words accepted before the reset reaches the unit, which the design
 drops, and passes only if the judgement then fails on ``response``.
--- a/tb/cpnc_tb.sv
+++ b/tb/cpnc_tb.sv
@@ -42,10 +42,10 @@
   localparam int HOLD_CYCLES = 128;
   localparam int REPORT_MEMORY = 200;
 
-  // the top follows the reports again from the fifth core edge after the core reset's
+  // the top follows the reports again from the fourth core edge after the core reset's
   // release, which lies between these bounds
-  localparam real RELEASE_LIVE_EARLY = 3.5;
-  localparam real RELEASE_LIVE_LATE = 5.5;
+  localparam real RELEASE_LIVE_EARLY = 2.5;
+  localparam real RELEASE_LIVE_LATE = 4.5;
 
   // an edge within this many ns of a range's end may go either way
   localparam real EDGE_MARGIN = 0.002;
@@ -535,6 +535,15 @@
     result.edge_time = edge_time;
     live_early = core_release_time + RELEASE_LIVE_EARLY * period;
     live_late = core_release_time + RELEASE_LIVE_LATE * period;
+
+    // the core reset loads the hold, which runs from the fourth edge after the release
+    // as if active had been set in the cycle before it
+    if (edge_time <= live_early + (HOLD_CYCLES - 1) * period - EDGE_MARGIN) begin
+      result.lit_certain = 1'b1;
+    end
+    if (edge_time <= live_late + (HOLD_CYCLES - 1) * period + EDGE_MARGIN) begin
+      result.lit_possible = 1'b1;
+    end
     for (int b = 0; b < BANK_COUNT; b++) begin
       for (int i = 0; i < report_rise[b].size(); i++) begin
         rise = report_rise[b][i];
@@ -1560,7 +1569,8 @@
   // A core reset in mid-traffic. With the traffic going on, the read offered during the
   // reset and answered first after it sees every field live, and the hold then runs
   // from the last word as usual. With the traffic stopped inside the reset, the hold
-  // was cleared, so the channel reads dark at once.
+  // runs from the release, so the channel reads lit with active clear, and dark after
+  // the hold.
   task automatic status_core_reset(int offset);
     int awaited;
     real stop;
@@ -1606,9 +1616,14 @@
     wait_cycles(8);
     release_core_reset();
     receive_response(OP_READ, REG_STATUS, 1, awaited);
-    if (response_data.size() != 1 || response_data[0][STATUS_ACTIVE + 3:STATUS_LIT] !== 5'b00000
+    if (response_data.size() != 1 || response_data[0][STATUS_ACTIVE + 3:STATUS_LIT] !== 5'b00001
+        || last_activity.active_possible !== 4'h0 || last_activity.lit_certain !== 1'b1) begin
+      fail("STATUS after a core reset that stopped the traffic: not lit with active clear");
+    end
+    status_read(core_release_time + (RELEASE_LIVE_LATE + HOLD_CYCLES + offset) * period);
+    if (response_data[0][STATUS_ACTIVE + 3:STATUS_LIT] !== 5'b00000
         || {last_activity.active_possible, last_activity.lit_possible} !== 5'b00000) begin
-      fail("STATUS after a core reset that stopped the traffic: the channel does not read dark");
+      fail("STATUS after the hold that follows a core reset that stopped the traffic: the channel does not read dark");
     end
     wait_cycles(20);
   endtask
@@ -1728,6 +1743,18 @@
     assert_core_reset();
     wait_cycles(10);
     release_core_reset();
+
+    // the gates stay open for the hold after the release, and then close
+    check_status(1'b0, 4'h0);
+    if (response_data[0][STATUS_ACTIVE + 3:STATUS_LIT] !== 5'b00001 || last_activity.lit_certain !== 1'b1) begin
+      fail($sformatf("STATUS %08h after a core reset on a dark channel, expected lit set for the hold",
+                     response_data[0]));
+    end
+    status_read(core_release_time + (RELEASE_LIVE_LATE + HOLD_CYCLES) * period);
+    if (response_data[0][STATUS_ACTIVE + 3:STATUS_LIT] !== 5'b00000 || last_activity.lit_possible !== 1'b0) begin
+      fail($sformatf("STATUS %08h after the hold that follows a core reset on a dark channel, expected dark",
+                     response_data[0]));
+    end
     wait_cycles(40);
     set_window();
     play_streams();
--- a/tb/cpnc_reset_word_tb.sv
+++ b/tb/cpnc_reset_word_tb.sv
@@ -71,6 +71,16 @@
     .scan_out      (scan_out)
   );
 
+  // The one look inside: the configuration unit's reset input. A netlist has no such net,
+  // and holds the top's copy of the reset in a scan flop whose inverted output it uses.
+  logic unit_rst_n;
+
+`ifdef RESET_WORD_NETLIST
+  assign unit_rst_n = !dut.\u_clock_root.rst_n$_DFF_P_ .QN;
+`else
+  assign unit_rst_n = dut.rst_n;
+`endif
+
   // run settings
   real period = 0.8889;
   real bank_phase [BANK_COUNT] = '{0.0, 0.310, 0.555, 0.777};
@@ -337,9 +347,9 @@
 
     check(RULE_KNOWN, !$isunknown(cfg_in_ready) && !$isunknown(cfg_out_valid) && !$isunknown(eq_valid),
           $sformatf("cfg_in_ready %b, cfg_out_valid %b, eq_valid %b", cfg_in_ready, cfg_out_valid, eq_valid));
-    // the one look inside: the unit's own reset, against the cycles that the rule counts
-    check(RULE_PIPELINE, dut.rst_n === !unit_reset_asserted(cycle),
-          $sformatf("the configuration unit's reset input is %b in cycle %0d after core_rst_n %s", dut.rst_n,
+    // the unit's own reset, against the cycles that the rule counts
+    check(RULE_PIPELINE, unit_rst_n === !unit_reset_asserted(cycle),
+          $sformatf("the configuration unit's reset input is %b in cycle %0d after core_rst_n %s", unit_rst_n,
                     cycle - (released() ? rise_cycle : fall_cycle), released() ? "rose" : "fell"));
     if (unit_reset_asserted(cycle)) begin
       check(RULE_READY_IN_RESET, cfg_in_ready === 1'b0,
--- a/tests/unit/config/README.rst
+++ b/tests/unit/config/README.rst
@@ -47,9 +47,16 @@
    * - core reset
      - ``cfg_in_ready`` and ``cfg_out_valid`` low, registers at their reset
        values afterwards
+   * - ``early_rst_n``
+     - ``cfg_in_ready`` low in the cycle after ``early_rst_n`` falls, which
+       is the first cycle of ``rst_n`` low
 
 The vectors hold a core reset inside a write packet, one after the header of
-a read response and one after the header of a write response. The first word
+a read response and one after the header of a write response. The testbench
+drives ``early_rst_n`` as the top does: it falls a cycle ahead of ``rst_n``
+and rises with it or, at random, a cycle ahead of it. In the cycle between the
+two falls ``cfg_out_ready`` is held low, so that a response cut after its
+header keeps to the vectors. The first word
 after each reset is offered in the first cycle after the reset ends. No word
 is offered between the last word of a packet whose response a reset cuts and
 that reset, because such a word would wait in the input buffer and be lost.
--- a/tests/unit/config/cpnc_config_tb.sv
+++ b/tests/unit/config/cpnc_config_tb.sv
@@ -16,6 +16,7 @@
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
+  logic early_rst_n = 1'b0;
   logic [31:0] cfg_in_data = '0;
   logic cfg_in_valid = 1'b0;
   logic cfg_in_ready;
@@ -43,6 +44,7 @@
   cpnc_config dut (
     .clk           (clk),
     .rst_n         (rst_n),
+    .early_rst_n   (early_rst_n),
     .cfg_in_data   (cfg_in_data),
     .cfg_in_valid  (cfg_in_valid),
     .cfg_in_ready  (cfg_in_ready),
@@ -86,6 +88,8 @@
   int next_response = 0;
   int reset_left = RESET_CYCLES;
   logic reset_wanted = 1'b0;
+  logic early_release = 1'b0;
+  int early_checks = 0;
   logic in_reset_last = 1'b1;
   logic cut_response = 1'b0;
   int cut_header = -1;
@@ -143,7 +147,12 @@
       if (delay_changed !== (delay != delay_last)) begin
         fail($sformatf("delay_changed %b with delay %h after %h", delay_changed, delay, delay_last));
       end
-      if (cfg_in_ready !== parser_ready) begin
+      if (!early_rst_n) begin
+        early_checks++;
+        if (cfg_in_ready !== 1'b0) begin
+          fail("cfg_in_ready high in the cycle after early_rst_n falls, in which rst_n falls");
+        end
+      end else if (cfg_in_ready !== parser_ready) begin
         fail($sformatf("cfg_in_ready %b, expected %b", cfg_in_ready, parser_ready));
       end
       if (cfg_out_valid !== (buffered > 0)) begin
@@ -158,11 +167,16 @@
     end
     delay_last = delay;
 
-    // core reset
+    // core reset; early_rst_n falls a cycle ahead of rst_n, as the partitions' copy does
+    // in the top, and rises with it or a cycle ahead of it
     if (reset_left > 0) begin
       reset_left--;
       rst_n = reset_left == 0 && !reset_wanted;
+      early_rst_n = rst_n || (reset_left == 1 && early_release);
+    end else if (reset_wanted && early_rst_n) begin
+      early_rst_n = 1'b0;
     end else if (reset_wanted) begin
+      early_release = 1'($urandom_range(1, 0));
       reset_wanted = 1'b0;
       reset_left = RESET_CYCLES;
       rst_n = 1'b0;
@@ -204,8 +218,9 @@
       train_update = 1'b0;
     end
 
-    // response side
-    cfg_out_ready = $urandom_range(99, 0) >= stall_percent;
+    // response side; no word moves in the cycle between the two resets, because the
+    // vectors cut a response right after its header
+    cfg_out_ready = $urandom_range(99, 0) >= stall_percent && !(rst_n && !early_rst_n);
   end
 
   always @(posedge clk) begin
@@ -306,10 +321,14 @@
       fail($sformatf("watchdog: %0d of %0d request words and %0d of %0d response words after %0d cycles",
                      next_request, request_count, next_response, response_count, cycle));
     end
+    if (early_checks == 0) begin
+      fail("no core reset checked cfg_in_ready against early_rst_n");
+    end
     if (errors != 0) begin
       $error("%0d checks failed", errors);
     end else begin
-      $display("%0d request words, %0d response words, %0d cycles", request_count, response_count, cycle);
+      $display("%0d request words, %0d response words, %0d cycles, %0d resets with early_rst_n", request_count,
+               response_count, cycle, early_checks);
       $display("BENCH PASS");
     end
     $finish;
--- a/tests/unit/clock_root/README.rst
+++ b/tests/unit/clock_root/README.rst
@@ -21,14 +21,22 @@
    * - reset copies
      - the partitions' copy of the core reset leaves reset one cycle ahead of
        the top's own copy
-   * - dark after the reset
-     - no gated edge in 300 cycles
+   * - hold after the reset
+     - exactly 129 gated edges from the fourth edge after the release, the
+       last at the 132nd
+   * - dark after the hold
+     - no gated edge in the next 300 cycles
    * - single ``act``
      - exactly 129 gated edges after one cycle of ``act``
    * - ``act`` held
      - 49 more edges when ``act`` is held for 50 cycles
    * - ``scan_en``
      - the gates pass every edge while it is high
+   * - core reset with ``act`` held
+     - the gates pass all 33 edges of 5 cycles before, 8 in and 20 after a
+       core reset, with no edge missing after the release
+   * - core reset with ``act`` pausing
+     - the same 33 edges with ``act`` low in cycles 3 and 4 after the release
    * - activity hold
      - at every edge of 200 ``act`` pulses of 1 to 4 cycles on random banks,
        at gaps below, near and beyond the hold, a gated edge exactly when the
--- a/tests/unit/clock_root/cpnc_clock_root_tb.sv
+++ b/tests/unit/clock_root/cpnc_clock_root_tb.sv
@@ -127,10 +127,14 @@
       errors++;
       $display("BENCH FAIL the partition copy must leave reset one cycle ahead of the top's");
     end
-    cycles(20);
+
+    // the hold is loaded in the reset and runs from the fourth edge after the release
+    clear_counts();
+    cycles(300);
+    expect_edges("hold after the reset", HOLD_EDGES);
     clear_counts();
     cycles(300);
-    expect_edges("dark after reset", 0);
+    expect_edges("dark after the hold", 0);
 
     // one cycle of act on one bank holds every gate open for 128 cycles after it is seen
     act[2] = 1'b1;
@@ -155,6 +159,33 @@
     cycles(5);
     expect_edges("scan_en", 20);
 
+    // core reset on a running channel: act_seen takes the partitions' copy of the reset, so
+    // it holds the gates open from the cycle in which the reset term ends
+    act = 4'b0110;
+    cycles(5);
+    clear_counts();
+    cycles(5);
+    core_rst_n = 1'b0;
+    cycles(8);
+    core_rst_n = 1'b1;
+    cycles(20);
+    expect_edges("core reset with act held", 33);
+
+    // act low in the third and fourth cycles after the release, as two invalid words give
+    clear_counts();
+    cycles(5);
+    core_rst_n = 1'b0;
+    cycles(8);
+    core_rst_n = 1'b1;
+    cycles(3);
+    act = '0;
+    cycles(2);
+    act = 4'b0110;
+    cycles(15);
+    expect_edges("core reset with act pausing", 33);
+    act = '0;
+    cycles(300);
+
     // act pulses on random banks, at gaps that fall inside, at and beyond the hold
     cycles(300);
     hold_check = 1'b1;
