--- a/tb/cpnc_tb.sv
+++ b/tb/cpnc_tb.sv
@@ -253,6 +253,18 @@
   int bank_edge_index [BANK_COUNT] = '{default: 0};
   int burst_words [BANK_COUNT] = '{default: 0};
 
+  // the realign run's training patterns: the bank edge at which each bank sends a training word in
+  // place of a burst word (-1: none) and the cycle in which it goes out, every word sent by bank edge,
+  // and the output by cycle
+  localparam int HISTORY_DEPTH = 1024;
+  longint pattern_edge [BANK_COUNT] = '{default: -1};
+  longint pattern_cycle [BANK_COUNT] = '{default: -1};
+  int pattern_release [BANK_COUNT] = '{default: -1};
+  logic [63:0] sent_word [BANK_COUNT][HISTORY_DEPTH];
+  bit output_valid_history [HISTORY_DEPTH];
+  logic [255:0] output_data_history [HISTORY_DEPTH];
+  bit run_checks_output = 1'b0;
+
   function automatic void fail(string message);
     error_count++;
     if (error_count <= ERROR_LIMIT) begin
@@ -331,11 +343,13 @@
       logic [31:0] junk_random;
       logic [67:0] line;
       real edge_time;
+      longint edge_index;
       wait (setup_done);
       junk_random = seed_state(seed, 10 + b);
       forever begin
         @(posedge bank_clk[b]);
         edge_time = $realtime;
+        edge_index = longint'(bank_edge_index[b]);
         edges_since_release[b] = bank_rst_n[b] ? edges_since_release[b] + 1 : 0;
         note_bank_edge(b, edge_time, adc_valid[b] === 1'b1 && edges_since_release[b] > RELEASE_DROPPED_EDGES);
         #(drive_delay);
@@ -358,6 +372,11 @@
           if (adc_data[b] == TRAINING_WORD) begin
             adc_data[b][0] = !adc_data[b][0];
           end
+          if (pattern_edge[b] == edge_index) begin
+            adc_data[b] = TRAINING_WORD;
+            pattern_cycle[b] = cycle;
+            pattern_release[b] = edges_since_release[b];
+          end
         end else if (stream_run && line_index[b] < stream_lines) begin
           line = stream_memory[b * STREAM_DEPTH + line_index[b]];
           line_index[b]++;
@@ -371,6 +390,7 @@
           adc_valid[b] = 1'b0;
           adc_data[b] = {next_random(junk_random), next_random(junk_random)};
         end
+        sent_word[b][edge_index % HISTORY_DEPTH] = adc_data[b];
       end
     end
 
@@ -468,7 +488,7 @@
   endfunction
 
   function automatic void check_output();
-    if (eq_valid === 1'b1) begin
+    if (eq_valid === 1'b1 && !run_checks_output) begin
       compare_word();
     end
     if (drop_pending) begin
@@ -855,6 +875,15 @@
     check_output();
   endfunction
 
+  initial begin : output_recorder
+    wait (setup_done);
+    forever begin
+      @(negedge core_clk);
+      output_valid_history[cycle % HISTORY_DEPTH] = eq_valid === 1'b1;
+      output_data_history[cycle % HISTORY_DEPTH] = eq_data;
+    end
+  end
+
   // outputs are sampled at the falling edge, half a cycle away from the
   // rising edge, so that the order in which the simulator runs the design's
   // flops and this process at the rising edge cannot change what is seen;
@@ -2310,6 +2339,631 @@
     check_measured();
   endtask
 
+  // realign run
+
+  // Every bank sends a valid random word in every cycle, and a training pattern puts one training
+  // word on each bank at these skews, which measure as delays of 6, 0, 9 and 3. S is the cycle in
+  // which a pattern's training words are read, R the cycle in which the latest bank's training word
+  // is at the raw word port, and W the first cycle in which a written DELAY holds its new value.
+  localparam int REALIGN_SKEW [BANK_COUNT] = '{3, 9, 0, 6};
+  localparam int REALIGN_LATEST = 1;
+
+  // a word read from the delay line is on eq_data five cycles later with TAPS = 4
+  localparam int READ_TO_OUTPUT = 5;
+  localparam int RAW_TO_READ = 12;
+
+  // From a training word on, a bank's words leave with no correction and no tone removal up to
+  // its first ramp, which starts after a window of 64 words at WINDOW's reset value, so they equal
+  // the words sent.
+  localparam int PLAIN_WORDS = 1 << WINDOW_RESET;
+
+  // DELAY writes that move one DELAY down by the step (up where it is negative)
+  localparam int WRITE_CHANGES = 7;
+  localparam int WRITE_BANK [WRITE_CHANGES] = '{0, 0, 1, 2, 2, 3, 3};
+  localparam int WRITE_STEP [WRITE_CHANGES] = '{1, 2, -1, 1, 2, 1, 2};
+  localparam int WRITE_FIRST = -6;
+  localparam int WRITE_LAST = -4;
+
+  // writes that set a DELAY right for the pattern in the delay line
+  localparam int ALIGN_FIRST = -8;
+  localparam int ALIGN_LAST = -6;
+
+  // Bank resets fall from R+1 to R+46 with every DELAY 40 higher, so the pattern is read in R+52.
+  // From R+45 the top sees the reset in the cycle of the pattern's flag read, and from R+46 on its own read may leave valid.
+  localparam int DELAY_ADDED = 40;
+  localparam int RESET_FIRST = 1;
+  localparam int RESET_LAST = 46;
+  localparam int RESET_WIDTH = 6;
+  localparam int RESET_VALID_READS = 6;
+
+  // Fresh trials: each bank in turn sends its training word at a skew of 32, the largest that the
+  // specification allows, with the other banks at the run's skews. Its reset ends before that word
+  // is captured, the word being the first to the 32nd that the bank captures after the release,
+  // while the other banks' training words are already in the delay line.
+  localparam int FRESH_SKEW = 32;
+  localparam int FRESH_FIRST = 0;
+  localparam int FRESH_LAST = 31;
+
+  localparam int RULE_WRITE_BEFORE = 0;
+  localparam int RULE_WRITE_INVALID = 1;
+  localparam int RULE_WRITE_STATUS = 2;
+  localparam int RULE_WRITE_ALIGN = 3;
+  localparam int RULE_RESET_BEFORE = 4;
+  localparam int RULE_RESET_INVALID = 5;
+  localparam int RULE_RESET_STATUS = 6;
+  localparam int RULE_RECOVER = 7;
+  localparam int RULE_FRESH = 8;
+  localparam int RULE_PLACEMENT = 9;
+  localparam int RULE_COUNT = 10;
+  localparam int MISSES_SHOWN = 3;
+
+  string rule_name [RULE_COUNT] = '{"write_before", "write_invalid", "write_status", "write_align", "reset_before",
+                                    "reset_invalid", "reset_status", "recover", "fresh", "placement"};
+  int rule_checks [RULE_COUNT] = '{default: 0};
+  int rule_failures [RULE_COUNT] = '{default: 0};
+  int rule_trials [RULE_COUNT] = '{default: 0};
+  bit trial_missed [RULE_COUNT] = '{default: 1'b0};
+  int trial_index = 0;
+  int failing_trials = 0;
+
+  function automatic void realign_rule(int rule, int checks, int failures, string what);
+    rule_checks[rule] += checks;
+    if (failures <= 0) begin
+      return;
+    end
+    rule_failures[rule] += failures;
+    if (!trial_missed[rule]) begin
+      trial_missed[rule] = 1'b1;
+      rule_trials[rule]++;
+      if (rule_trials[rule] <= MISSES_SHOWN) begin
+        $display("miss: cycle %0d, trial %0d: %s: %s", cycle, trial_index, rule_name[rule], what);
+      end
+    end
+  endfunction
+
+  function automatic string end_trial();
+    string failed;
+    failed = "";
+    for (int rule = 0; rule < RULE_COUNT; rule++) begin
+      if (trial_missed[rule]) begin
+        failed = failed == "" ? rule_name[rule] : {failed, " ", rule_name[rule]};
+      end
+      trial_missed[rule] = 1'b0;
+    end
+    trial_index++;
+    if (failed == "") begin
+      return "pass";
+    end
+    failing_trials++;
+    return {"FAIL (", failed, ")"};
+  endfunction
+
+  // returns at the falling edge in cycle target, or at once where that has passed
+  task automatic wait_for_cycle(longint target);
+    @(negedge core_clk);
+    while (cycle < target) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  function automatic int valid_words_between(longint first, longint last);
+    int count;
+    count = 0;
+    for (longint at = first; at <= last; at++) begin
+      count += int'(output_valid_history[at % HISTORY_DEPTH]);
+    end
+    return count;
+  endfunction
+
+  // output word index of the latest pattern: the training words, then the words sent after them
+  function automatic logic [255:0] pattern_word(int index);
+    logic [255:0] word;
+    logic [63:0] bank_word;
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      bank_word = sent_word[b][(pattern_edge[b] + longint'(index)) % HISTORY_DEPTH];
+      for (int lane = 0; lane < 8; lane++) begin
+        word[8 * (4 * lane + b) +: 8] = bank_word[8 * lane +: 8];
+      end
+    end
+    return word;
+  endfunction
+
+  function automatic int pattern_misses(longint first, output string what);
+    int misses;
+    longint at;
+    misses = 0;
+    what = "";
+    for (int index = 0; index < PLAIN_WORDS; index++) begin
+      at = first + longint'(index);
+      if (!output_valid_history[at % HISTORY_DEPTH] || output_data_history[at % HISTORY_DEPTH] !== pattern_word(index)) begin
+        if (misses == 0) begin
+          what = $sformatf("word %0d of the pattern is %s in cycle %0d", index,
+                           output_valid_history[at % HISTORY_DEPTH] ? "wrong" : "invalid", at);
+        end
+        misses++;
+      end
+    end
+    return misses;
+  endfunction
+
+  // One training word on every bank, sent after bank edge base plus the bank's skew. Launch is the
+  // cycle in which the latest bank sends its word, or -1 if the banks did not send at the skews.
+  // Every bank clock has bank 0's phase in this run, so bank 0's edge count serves them all.
+  task automatic send_skewed_pattern(int skew [BANK_COUNT], int latest, longint base, output longint launch);
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      pattern_cycle[b] = -1;
+      pattern_release[b] = -1;
+      pattern_edge[b] = base + longint'(skew[b]);
+    end
+    while (pattern_cycle[latest] < 0) begin
+      @(negedge core_clk);
+    end
+    launch = pattern_cycle[latest];
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      if (pattern_cycle[b] != launch - longint'(skew[latest] - skew[b])) begin
+        launch = -1;
+      end
+    end
+  endtask
+
+  // the run's skews
+  task automatic send_pattern(output longint launch);
+    @(negedge core_clk);
+    send_skewed_pattern(REALIGN_SKEW, REALIGN_LATEST, longint'(bank_edge_index[0]) + 4, launch);
+  endtask
+
+  // STATUS without its activity fields
+  task automatic read_status(output logic [31:0] value);
+    read_registers(REG_STATUS, 1);
+    value = response_data[0] & ~STATUS_ACTIVITY_MASK;
+  endtask
+
+  // the first valid word after a pattern, which aligns the banks; -1 if none comes within 400 cycles
+  task automatic first_valid_after(longint launch, output longint first);
+    first = -1;
+    while (first < 0 && cycle < launch + 400) begin
+      @(negedge core_clk);
+      if (eq_valid === 1'b1) begin
+        first = cycle;
+      end
+    end
+  endtask
+
+  // the training pattern that follows an event must leave its words valid and right, and align
+  function automatic string recovery(longint fresh_output, logic [31:0] status, logic [31:0] delays [BANK_COUNT],
+                                     logic [31:0] expected_delays [BANK_COUNT]);
+    string what;
+    int misses;
+    misses = pattern_misses(fresh_output, what);
+    realign_rule(RULE_RECOVER, PLAIN_WORDS, misses, what);
+    realign_rule(RULE_RECOVER, 1, int'(status !== 32'hF1), $sformatf("STATUS %08h after the next pattern", status));
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      realign_rule(RULE_RECOVER, 1, int'(delays[b] !== expected_delays[b]),
+                   $sformatf("DELAY%0d is %0d after the next pattern, expected %0d", b, delays[b], expected_delays[b]));
+    end
+    return $sformatf("next pattern out in cycle %0d with %0d of %0d words right, STATUS %08h", fresh_output,
+                     PLAIN_WORDS - misses, PLAIN_WORDS, status);
+  endfunction
+
+  task automatic read_delays(output logic [31:0] delays [BANK_COUNT]);
+    read_registers(REG_DELAY, BANK_COUNT);
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      delays[b] = response_data[b];
+    end
+  endtask
+
+  // a packet moves one DELAY with W at offset from S
+  task automatic write_trial(int bank, logic [31:0] measured [BANK_COUNT], int step, int offset, longint output_delay);
+    longint launch;
+    longint output_cycle;
+    longint read_cycle;
+    longint crc_cycle;
+    longint fresh_launch;
+    longint fresh_output;
+    logic [31:0] payload [$];
+    logic [31:0] stale_status;
+    logic [31:0] status;
+    logic [31:0] delays [BANK_COUNT];
+    int awaited;
+    int leading;
+    int trailing;
+    int span;
+    string result;
+
+    watchdog_limit = cycle + 64'd2000;
+    send_pattern(launch);
+    realign_rule(RULE_PLACEMENT, 1, int'(launch < 0), "the banks did not send the pattern at its skews");
+    output_cycle = launch + output_delay;
+    read_cycle = output_cycle - READ_TO_OUTPUT;
+    crc_cycle = read_cycle + offset - 2;
+
+    // header, payload and CRC word in the three cycles up to crc_cycle
+    wait_for_cycle(crc_cycle - 3);
+    realign_rule(RULE_PLACEMENT, 1, int'(cycle != crc_cycle - 3),
+                 $sformatf("the write is offered in cycle %0d, not %0d", cycle, crc_cycle - 3));
+    payload.push_back(measured[bank] - step);
+    awaited = responses_completed + 1;
+    send_request(OP_WRITE, REG_DELAY + bank, 1, payload);
+    receive_response(OP_WRITE, REG_DELAY + bank, 1, awaited);
+    realign_rule(RULE_PLACEMENT, 1, int'(response_status != STATUS_OK || last_request_cycle != crc_cycle),
+                 $sformatf("the CRC word was accepted in cycle %0d, not %0d, status %0d", last_request_cycle, crc_cycle,
+                           response_status));
+
+    wait_for_cycle(output_cycle + 4);
+    if (offset >= -4) begin
+      realign_rule(RULE_WRITE_BEFORE, 1, int'(output_data_history[output_cycle % HISTORY_DEPTH] !== pattern_word(0)),
+                   $sformatf("the training words read in S = W+%0d leave as %064h", -offset,
+                             output_data_history[output_cycle % HISTORY_DEPTH]));
+    end
+    read_status(stale_status);
+    realign_rule(RULE_WRITE_STATUS, 1, int'(stale_status !== 32'hF0),
+                 $sformatf("STATUS %08h after the pattern's read, expected %08h", stale_status, 32'hF0));
+
+    // the measurement of the next pattern sets DELAY back, so it aligns again
+    send_pattern(fresh_launch);
+    realign_rule(RULE_PLACEMENT, 1, int'(fresh_launch < 0), "the banks did not send the next pattern at its skews");
+    fresh_output = fresh_launch + output_delay;
+    wait_for_cycle(fresh_output + PLAIN_WORDS);
+    span = int'(fresh_output + PLAIN_WORDS - (output_cycle + offset));
+    realign_rule(RULE_PLACEMENT, 1, int'(span > HISTORY_DEPTH - 8), $sformatf("the trial spans %0d cycles", span));
+
+    leading = valid_words_between(output_cycle + offset + 1, output_cycle + offset + 4);
+    realign_rule(RULE_WRITE_BEFORE, 4, 4 - leading, $sformatf("%0d of the 4 words read in W+1 to W+4 leave valid", leading));
+    span = int'(fresh_output - (output_cycle + offset + 5));
+    trailing = valid_words_between(output_cycle + offset + 5, fresh_output - 1);
+    realign_rule(RULE_WRITE_INVALID, span, trailing,
+                 $sformatf("%0d of the %0d words read from W+5 up to the next pattern leave valid", trailing, span));
+
+    read_status(status);
+    read_delays(delays);
+    result = recovery(fresh_output, status, delays, measured);
+    result = $sformatf("trial %0d: DELAY%0d %0d to %0d with W = S%0d (CRC word in cycle %0d, S = %0d): %0d of 4 words read in W+1 to W+4 valid, %0d of %0d from W+5 up to the next pattern, STATUS %08h, %s: %s",
+                       trial_index, bank, measured[bank], measured[bank] - step, offset, crc_cycle, read_cycle, leading,
+                       trailing, span, stale_status, result, end_trial());
+    $display("%s", result);
+  endtask
+
+  // One DELAY is written a cycle short, so the pattern sent next is read misaligned unless a second
+  // packet sets the DELAY right with W at offset from S, which must then align it.
+  task automatic align_trial(int bank, int offset, logic [31:0] delays [BANK_COUNT], longint output_delay);
+    longint launch;
+    longint output_cycle;
+    longint read_cycle;
+    longint short_crc_cycle;
+    longint crc_cycle;
+    logic [31:0] payload [$];
+    logic [31:0] status;
+    logic [31:0] now_delays [BANK_COUNT];
+    int awaited;
+    int misses;
+    int span;
+    int stray;
+    string what;
+    string result;
+
+    watchdog_limit = cycle + 64'd2000;
+    write_register(REG_DELAY + bank, delays[bank] - 1, STATUS_OK);
+    short_crc_cycle = last_request_cycle;
+    wait_cycles(8);
+    send_pattern(launch);
+    realign_rule(RULE_PLACEMENT, 1, int'(launch < 0), "the banks did not send the pattern at its skews");
+    output_cycle = launch + output_delay;
+    read_cycle = output_cycle - READ_TO_OUTPUT;
+    crc_cycle = read_cycle + offset - 2;
+
+    wait_for_cycle(crc_cycle - 3);
+    realign_rule(RULE_PLACEMENT, 1, int'(cycle != crc_cycle - 3),
+                 $sformatf("the write is offered in cycle %0d, not %0d", cycle, crc_cycle - 3));
+    payload.push_back(delays[bank]);
+    awaited = responses_completed + 1;
+    send_request(OP_WRITE, REG_DELAY + bank, 1, payload);
+    receive_response(OP_WRITE, REG_DELAY + bank, 1, awaited);
+    realign_rule(RULE_PLACEMENT, 1, int'(response_status != STATUS_OK || last_request_cycle != crc_cycle),
+                 $sformatf("the CRC word was accepted in cycle %0d, not %0d, status %0d", last_request_cycle, crc_cycle,
+                           response_status));
+
+    wait_for_cycle(output_cycle + PLAIN_WORDS);
+    span = int'(output_cycle - (short_crc_cycle + 7 + READ_TO_OUTPUT));
+    realign_rule(RULE_PLACEMENT, 1, int'(span + PLAIN_WORDS > HISTORY_DEPTH - 8), $sformatf("the trial spans %0d cycles", span));
+    stray = valid_words_between(short_crc_cycle + 7 + READ_TO_OUTPUT, output_cycle - 1);
+    realign_rule(RULE_WRITE_ALIGN, span, stray,
+                 $sformatf("%0d of the %0d words read after the short DELAY and before the pattern leave valid", stray, span));
+    misses = pattern_misses(output_cycle, what);
+    realign_rule(RULE_WRITE_ALIGN, PLAIN_WORDS, misses, what);
+    read_status(status);
+    realign_rule(RULE_WRITE_ALIGN, 1, int'(status !== 32'hF1), $sformatf("STATUS %08h after the pattern", status));
+    read_delays(now_delays);
+    realign_rule(RULE_WRITE_ALIGN, 1, int'(now_delays[bank] !== delays[bank]),
+                 $sformatf("DELAY%0d is %0d, expected %0d", bank, now_delays[bank], delays[bank]));
+    result = $sformatf("trial %0d: DELAY%0d %0d to %0d, then back to %0d with W = S%0d (CRC word in cycle %0d, S = %0d): %0d of %0d words read before the pattern valid, pattern out in cycle %0d with %0d of %0d words right, STATUS %08h: %s",
+                       trial_index, bank, delays[bank], delays[bank] - 1, delays[bank], offset, crc_cycle, read_cycle,
+                       stray, span, output_cycle, PLAIN_WORDS - misses, PLAIN_WORDS, status, end_trial());
+    $display("%s", result);
+  endtask
+
+  // bank index reset in cycle R + after_raw
+  task automatic reset_trial(int index, int after_raw, logic [31:0] delays [BANK_COUNT], longint output_delay);
+    longint launch;
+    longint output_cycle;
+    longint read_cycle;
+    longint fall_target;
+    longint fall;
+    longint fresh_launch;
+    longint fresh_output;
+    logic [31:0] stale_status;
+    logic [31:0] expected;
+    logic [31:0] status;
+    logic [31:0] now_delays [BANK_COUNT];
+    int leading;
+    int trailing;
+    int span;
+    string result;
+
+    watchdog_limit = cycle + 64'd2000;
+    send_pattern(launch);
+    realign_rule(RULE_PLACEMENT, 1, int'(launch < 0), "the banks did not send the pattern at its skews");
+    output_cycle = launch + output_delay;
+    read_cycle = output_cycle - READ_TO_OUTPUT;
+    fall_target = read_cycle - RAW_TO_READ - longint'(delays[REALIGN_LATEST]) + after_raw;
+
+    // the reset falls 0.41 of a period after the bank edge in the next cycle
+    wait_for_cycle(fall_target - 1);
+    realign_rule(RULE_PLACEMENT, 1, int'(cycle != fall_target - 1),
+                 $sformatf("the reset starts in cycle %0d, not %0d", cycle, fall_target - 1));
+    fall = -1;
+    fork
+      pulse_bank_reset(index, RESET_WIDTH);
+      begin
+        wait (bank_rst_n[index] === 1'b0);
+        fall = cycle;
+      end
+    join
+    realign_rule(RULE_PLACEMENT, 1, int'(fall != fall_target),
+                 $sformatf("bank_rst_n%0d fell in cycle %0d, not %0d", index, fall, fall_target));
+
+    wait_for_cycle(output_cycle + 4);
+    read_status(stale_status);
+    expected = {24'h0, 4'hF & ~(4'h1 << index), 4'h0};
+    realign_rule(RULE_RESET_STATUS, 1, int'(stale_status !== expected),
+                 $sformatf("STATUS %08h after the pattern's read, expected %08h", stale_status, expected));
+
+    send_pattern(fresh_launch);
+    realign_rule(RULE_PLACEMENT, 1, int'(fresh_launch < 0), "the banks did not send the next pattern at its skews");
+    fresh_output = fresh_launch + output_delay;
+    wait_for_cycle(fresh_output + PLAIN_WORDS);
+    span = int'(fresh_output + PLAIN_WORDS - (fall + READ_TO_OUTPUT));
+    realign_rule(RULE_PLACEMENT, 1, int'(span > HISTORY_DEPTH - 8), $sformatf("the trial spans %0d cycles", span));
+
+    leading = valid_words_between(fall + READ_TO_OUTPUT, fall + RESET_VALID_READS + READ_TO_OUTPUT);
+    realign_rule(RULE_RESET_BEFORE, RESET_VALID_READS + 1, RESET_VALID_READS + 1 - leading,
+                 $sformatf("%0d of the %0d words read in F to F+%0d leave valid", leading, RESET_VALID_READS + 1,
+                           RESET_VALID_READS));
+    span = int'(fresh_output - (fall + RESET_VALID_READS + 1 + READ_TO_OUTPUT));
+    trailing = valid_words_between(fall + RESET_VALID_READS + 1 + READ_TO_OUTPUT, fresh_output - 1);
+    realign_rule(RULE_RESET_INVALID, span, trailing,
+                 $sformatf("%0d of the %0d words read from F+%0d up to the next pattern leave valid", trailing, span,
+                           RESET_VALID_READS + 1));
+
+    read_status(status);
+    read_delays(now_delays);
+    result = recovery(fresh_output, status, now_delays, delays);
+    result = $sformatf("trial %0d: reset of bank %0d falling in R+%0d (F = %0d, S = %0d): %0d of %0d words read in F to F+%0d valid, %0d of %0d from F+%0d up to the next pattern, STATUS %08h, %s: %s",
+                       trial_index, index, after_raw, fall, read_cycle, leading, RESET_VALID_READS + 1,
+                       RESET_VALID_READS, trailing, span, RESET_VALID_READS + 1, stale_status, result, end_trial());
+    $display("%s", result);
+  endtask
+
+  // A pattern at the trial's skews aligns the banks. The late bank is then reset, and the next
+  // pattern, whose late training word is captured after the release with captured words before it,
+  // must align them again. The reset falls 28 bank edges after the aligning pattern goes out, after
+  // that pattern's read.
+  task automatic fresh_trial(int late, int captured, int skew [BANK_COUNT], logic [31:0] delays [BANK_COUNT],
+                             longint output_delay);
+    longint align_launch;
+    longint base;
+    longint fall_edge;
+    longint fall;
+    longint launch;
+    longint output_cycle;
+    longint read_cycle;
+    logic [31:0] status;
+    logic [31:0] now_delays [BANK_COUNT];
+    int release_edges;
+    int leading;
+    int trailing;
+    int misses;
+    int span;
+    string what;
+    string result;
+
+    watchdog_limit = cycle + 64'd2000;
+    @(negedge core_clk);
+    send_skewed_pattern(skew, late, longint'(bank_edge_index[0]) + 4, align_launch);
+    realign_rule(RULE_PLACEMENT, 1, int'(align_launch < 0), "the banks did not send the aligning pattern at its skews");
+
+    // late bank's word after its edge RELEASE_DROPPED_EDGES + captured from the release
+    @(negedge core_clk);
+    base = longint'(bank_edge_index[0]) + 4 + longint'(captured);
+    fall_edge = base + longint'(skew[late] - RESET_WIDTH - RELEASE_DROPPED_EDGES - captured);
+    fall = -1;
+    fork
+      send_skewed_pattern(skew, late, base, launch);
+      begin
+        wait (longint'(bank_edge_index[late]) == fall_edge);
+        pulse_bank_reset(late, RESET_WIDTH);
+      end
+      begin
+        wait (bank_rst_n[late] === 1'b0);
+        fall = cycle;
+      end
+    join
+    release_edges = pattern_release[late];
+    realign_rule(RULE_PLACEMENT, 1, int'(launch < 0), "the banks did not send the pattern at its skews");
+    realign_rule(RULE_PLACEMENT, 1, int'(release_edges != RELEASE_DROPPED_EDGES + captured),
+                 $sformatf("bank %0d sent its training word %0d edges after the release, not %0d", late, release_edges,
+                           RELEASE_DROPPED_EDGES + captured));
+    realign_rule(RULE_PLACEMENT, 1, int'(fall <= align_launch + output_delay - READ_TO_OUTPUT),
+                 $sformatf("bank_rst_n%0d fell in cycle %0d, before the aligning pattern's read", late, fall));
+    output_cycle = launch + output_delay;
+    read_cycle = output_cycle - READ_TO_OUTPUT;
+
+    wait_for_cycle(output_cycle + PLAIN_WORDS);
+    span = int'(output_cycle + PLAIN_WORDS - (fall + READ_TO_OUTPUT));
+    realign_rule(RULE_PLACEMENT, 1, int'(span > HISTORY_DEPTH - 8), $sformatf("the trial spans %0d cycles", span));
+
+    leading = valid_words_between(fall + READ_TO_OUTPUT, fall + RESET_VALID_READS + READ_TO_OUTPUT);
+    realign_rule(RULE_RESET_BEFORE, RESET_VALID_READS + 1, RESET_VALID_READS + 1 - leading,
+                 $sformatf("%0d of the %0d words read in F to F+%0d leave valid", leading, RESET_VALID_READS + 1,
+                           RESET_VALID_READS));
+    span = int'(output_cycle - (fall + RESET_VALID_READS + 1 + READ_TO_OUTPUT));
+    trailing = valid_words_between(fall + RESET_VALID_READS + 1 + READ_TO_OUTPUT, output_cycle - 1);
+    realign_rule(RULE_RESET_INVALID, span, trailing,
+                 $sformatf("%0d of the %0d words read from F+%0d up to the pattern leave valid", trailing, span,
+                           RESET_VALID_READS + 1));
+
+    misses = pattern_misses(output_cycle, what);
+    realign_rule(RULE_FRESH, PLAIN_WORDS, misses, what);
+    read_status(status);
+    realign_rule(RULE_FRESH, 1, int'(status !== 32'hF1), $sformatf("STATUS %08h after the pattern", status));
+    read_delays(now_delays);
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      realign_rule(RULE_FRESH, 1, int'(now_delays[b] !== delays[b]),
+                   $sformatf("DELAY%0d is %0d after the pattern, expected %0d", b, now_delays[b], delays[b]));
+    end
+    result = $sformatf("trial %0d: reset of bank %0d with %0d words captured between the release and its training word at a skew of %0d (F = %0d, S = %0d): %0d of %0d words read in F to F+%0d valid, %0d of %0d from F+%0d up to the pattern, pattern out in cycle %0d with %0d of %0d words right, STATUS %08h: %s",
+                       trial_index, late, captured, skew[late], fall, read_cycle, leading, RESET_VALID_READS + 1,
+                       RESET_VALID_READS, trailing, span, RESET_VALID_READS + 1, output_cycle, PLAIN_WORDS - misses,
+                       PLAIN_WORDS, status, end_trial());
+    $display("%s", result);
+  endtask
+
+  task automatic run_realign();
+    longint launch;
+    longint first;
+    longint output_delay;
+    logic [31:0] measured [BANK_COUNT];
+    logic [31:0] raised [BANK_COUNT];
+    logic [31:0] fresh_delays [BANK_COUNT];
+    int fresh_skew [BANK_COUNT];
+    logic [31:0] payload [$];
+    logic [31:0] status;
+    string what;
+    int awaited;
+    int trials;
+
+    trials = WRITE_CHANGES * (WRITE_LAST - WRITE_FIRST + 1) + BANK_COUNT * (ALIGN_LAST - ALIGN_FIRST + 1)
+             + BANK_COUNT * (RESET_LAST - RESET_FIRST + 1) + BANK_COUNT * (FRESH_LAST - FRESH_FIRST + 1);
+    $display("run: realign, %0d trials, bank phase %0.3f ns", trials, phase[0]);
+    if (cpnc_pkg::TAPS != 4) begin
+      fail($sformatf("realign: the output latency is known for TAPS = 4, the design has %0d", cpnc_pkg::TAPS));
+      return;
+    end
+    run_checks_output = 1'b1;
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      burst_words[b] = -1;
+    end
+    power_up(1'b0);
+
+    // training with auto_align set, which gives the cycles from a pattern's launch to its output
+    watchdog_limit = cycle + 64'd2000;
+    send_pattern(launch);
+    first_valid_after(launch, first);
+    if (launch < 0 || first < 0) begin
+      fail("realign: the first training pattern left no valid word");
+      return;
+    end
+    output_delay = first - launch;
+    wait_for_cycle(first + PLAIN_WORDS);
+    if (pattern_misses(first, what) > 0) begin
+      fail($sformatf("realign: the first training pattern: %s", what));
+      return;
+    end
+    read_delays(measured);
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      if (measured[b] !== 32'(REALIGN_SKEW[REALIGN_LATEST] - REALIGN_SKEW[b])) begin
+        fail($sformatf("realign: DELAY%0d is %0d after training at a skew of %0d", b, measured[b], REALIGN_SKEW[b]));
+        return;
+      end
+    end
+    read_status(status);
+    if (status !== 32'hF1) begin
+      fail($sformatf("realign: STATUS %08h after the first training", status));
+      return;
+    end
+    $display("realign: DELAY0 to 3 %0d %0d %0d %0d, the latest bank's training word on eq_data %0d cycles after it is sent",
+             measured[0], measured[1], measured[2], measured[3], output_delay);
+
+    // DELAY writes in the cycles around the one whose flags the training words fill
+    for (int change = 0; change < WRITE_CHANGES; change++) begin
+      for (int offset = WRITE_FIRST; offset <= WRITE_LAST; offset++) begin
+        write_trial(WRITE_BANK[change], measured, WRITE_STEP[change], offset, output_delay);
+      end
+    end
+
+    // auto_align clear and every DELAY 40 higher keep each pattern 52 cycles in the delay line
+    watchdog_limit = cycle + 64'd2000;
+    write_register(REG_CONTROL, 32'h2, STATUS_OK);
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      raised[b] = measured[b] + DELAY_ADDED;
+      payload.push_back(raised[b]);
+    end
+    awaited = responses_completed + 1;
+    send_request(OP_WRITE, REG_DELAY, BANK_COUNT, payload);
+    receive_response(OP_WRITE, REG_DELAY, BANK_COUNT, awaited);
+    send_pattern(launch);
+    first_valid_after(launch, first);
+    if (launch < 0 || first != launch + output_delay + DELAY_ADDED) begin
+      fail($sformatf("realign: the pattern after DELAY was raised by %0d came out in cycle %0d, %0d cycles after it was sent",
+                     DELAY_ADDED, first, first - launch));
+      return;
+    end
+    wait_for_cycle(first + PLAIN_WORDS);
+    if (pattern_misses(first, what) > 0) begin
+      fail($sformatf("realign: the pattern after DELAY was raised: %s", what));
+      return;
+    end
+
+    // DELAY set right while the pattern is in the delay line
+    for (int bank = 0; bank < BANK_COUNT; bank++) begin
+      for (int offset = ALIGN_FIRST; offset <= ALIGN_LAST; offset++) begin
+        align_trial(bank, offset, raised, output_delay + DELAY_ADDED);
+      end
+    end
+
+    // bank resets while the pattern is between the raw word port and its read
+    for (int index = 0; index < BANK_COUNT; index++) begin
+      for (int after_raw = RESET_FIRST; after_raw <= RESET_LAST; after_raw++) begin
+        reset_trial(index, after_raw, raised, output_delay + DELAY_ADDED);
+      end
+    end
+
+    // bank resets that end before the late bank's training word, each bank late in turn with its DELAY at 0
+    for (int late = 0; late < BANK_COUNT; late++) begin
+      watchdog_limit = cycle + 64'd2000;
+      payload.delete();
+      for (int b = 0; b < BANK_COUNT; b++) begin
+        fresh_skew[b] = b == late ? FRESH_SKEW : REALIGN_SKEW[b];
+        fresh_delays[b] = 32'(FRESH_SKEW - fresh_skew[b]);
+        payload.push_back(fresh_delays[b]);
+      end
+      awaited = responses_completed + 1;
+      send_request(OP_WRITE, REG_DELAY, BANK_COUNT, payload);
+      receive_response(OP_WRITE, REG_DELAY, BANK_COUNT, awaited);
+      for (int captured = FRESH_FIRST; captured <= FRESH_LAST; captured++) begin
+        fresh_trial(late, captured, fresh_skew, fresh_delays, output_delay);
+      end
+    end
+
+    for (int rule = 0; rule < RULE_COUNT; rule++) begin
+      $display("RULE %s checks %0d failures %0d trials %0d", rule_name[rule], rule_checks[rule], rule_failures[rule],
+               rule_trials[rule]);
+    end
+    $display("realign: %0d of %0d trials fail, %0d errors outside the rules", failing_trials, trial_index, error_count);
+    if (failing_trials > 0) begin
+      fail($sformatf("realign: %0d of %0d trials fail", failing_trials, trial_index));
+    end
+  endtask
+
   initial begin : control
     int value;
     real period_value;
@@ -2343,6 +2997,17 @@
     if ($value$plusargs("seed=%d", value)) begin
       seed = value;
     end
+
+    // the realign run holds every bank clock at one phase, 300 ps unless +phase0 gives another
+    if (test_name == "realign") begin
+      if (!$test$plusargs("phase0=")) begin
+        phase[0] = 0.3;
+      end
+      for (int b = 1; b < BANK_COUNT; b++) begin
+        phase[b] = phase[0];
+      end
+      drift_amplitude = 0.0;
+    end
     $display("run %s: period %0.4f ns, bank phases %0.3f %0.3f %0.3f %0.3f ns, drift %0.3f ns, slide %0.3f ns, seed %0d",
              test_name, period, phase[0], phase[1], phase[2], phase[3], drift_amplitude, slide_total, seed);
 
@@ -2380,6 +3045,7 @@
       "delay": run_delay();
       "skew": run_skew();
       "window": run_window();
+      "realign": run_realign();
       default: fail($sformatf("unknown run '%s'", test_name));
     endcase
 
