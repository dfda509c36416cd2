diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -45,7 +45,8 @@
        segment; the output stays invalid until the next training word and then
        matches; an ``ID`` read offered through the core reset is taken in the
        first cycle that ``cfg_in_ready`` is high, and the registers read their
-       reset values; ``STATUS`` clears ``aligned`` and the reset bank's
+       reset values but for ``lit`` and ``active``, which read 1 because the
+       traffic goes on through the reset; ``STATUS`` clears ``aligned`` and the reset bank's
        ``trained`` bit; fifty cycles of ``bank_clk2`` a tenth fast, which fill
        its buffer past six entries, and a pause of two cycles on
        ``bank_clk3``, which empties its buffer, each set that bank's ``slip``
@@ -58,8 +59,21 @@
      - dark and wake with the first and last valid words checked; a bank
        reset on the dark channel, after which the output stays invalid
        because no training word follows; then a core reset on a dark channel
-       (``dark_train``) and light with training, bit exact
+       (``dark_train``) and light with training, bit exact; then the
+       ``status`` run, because the bench holds at most twelve runs for
+       sign-off
      - 3, 4, 12
+   * - ``+test=status``
+     - ``lit`` and ``active`` at each change, at four sets of bank clock
+       phases, each a further 0.29 of a period on from the last: a dark
+       channel waking, each bank lit alone and the gates closing after its
+       last word, with reads stepped a cycle at a time across each range in
+       six bursts; a reset of each bank in mid-traffic with reads stepped
+       across its fall and its rise; a core reset with the traffic going on,
+       after which the first read sees every field live, and one that stops
+       the traffic, after which the channel reads dark at once; prints a
+       ``STATUS_READ`` line for each read
+     -
    * - ``+test=config``
      - ``cfg_in.hex`` against ``cfg_out.hex`` with random gaps on
        ``cfg_in_valid`` and random back-pressure on ``cfg_out_ready``; no
@@ -192,6 +206,16 @@
 equal the next expected one, so a word lost or doubled on either stream fails
 the run.
 
+Every read that covers ``STATUS``, in every run, has its ``lit`` and
+``active`` bits checked against the ranges of the interface document. The
+bench keeps each bank's activity report as it follows from the words that the
+bank takes, and judges each bit in the cycle in which the parser takes the
+read's CRC word: 1 where the ranges fix it at 1, 0 where they fix it at 0, and
+either value inside a range. The bank's rising and falling edges and the core
+clock's are taken to within 2 ps, the bench's rounding. After a core reset the
+fields count as live from 3.5 to 5.5 cycles after the release, which
+includes the fifth edge after it.
+
 The core reset passes through synchronous stages, so its effects are judged
 from the seventh clock edge after it is asserted, and ``cfg_in_ready`` must
 rise within 16 cycles of its release, with nothing moving before it does.
diff -ruN a/tb/cpnc_tb.sv b/tb/cpnc_tb.sv
--- a/tb/cpnc_tb.sv
+++ b/tb/cpnc_tb.sv
@@ -31,6 +31,32 @@
   // a reset or delay change must stop eq_valid within this many core cycles
   localparam int DROP_LIMIT = 32;
 
+  // STATUS activity fields. A bank's report rises at the bank edge that takes a valid
+  // word and falls two bank edges after the last one. active follows it 2 to 3 core
+  // cycles later, and lit stays up for the hold after active falls.
+  localparam int STATUS_LIT = 13;
+  localparam int STATUS_ACTIVE = 14;
+  localparam logic [31:0] STATUS_ACTIVITY_MASK = 32'h0003_E000;
+  localparam int ACTIVITY_DELAY = 2;
+  localparam int RELEASE_DROPPED_EDGES = 2;
+  localparam int HOLD_CYCLES = 128;
+  localparam int REPORT_MEMORY = 200;
+
+  // the top follows the reports again from the fifth core edge after the core reset's
+  // release, which lies between these bounds
+  localparam real RELEASE_LIVE_EARLY = 3.5;
+  localparam real RELEASE_LIVE_LATE = 5.5;
+
+  // an edge within this many ns of a range's end may go either way
+  localparam real EDGE_MARGIN = 0.002;
+  localparam real FAR_FUTURE = 1.0e12;
+
+  // the status run: phase sets, burst length and read offsets
+  localparam int STATUS_PHASE_SETS = 4;
+  localparam real STATUS_PHASE_STEP = 0.29;
+  localparam int STATUS_BURST = 24;
+  localparam int STATUS_OFFSETS = 6;
+
   // ports
   logic                 core_clk = 1'b0;
   logic                 core_rst_n = 1'b0;
@@ -199,6 +225,34 @@
   logic [31:0] response_data [$];
   logic [31:0] no_payload [$];
 
+  // each bank's activity report as intervals from its rise to its fall, the time from
+  // which the top follows the reports again after a core reset, and what every owed
+  // response expects of lit and active
+  typedef struct {
+    bit         lit_certain;
+    bit         lit_possible;
+    logic [3:0] active_certain;
+    logic [3:0] active_possible;
+    real        edge_time;
+  } activity_t;
+
+  real report_rise [BANK_COUNT][$];
+  real report_fall [BANK_COUNT][$];
+  bit report_taken [BANK_COUNT] = '{default: 1'b0};
+  bit report_high [BANK_COUNT] = '{default: 1'b0};
+  real core_release_time = 0.0;
+  int owed_status_index [$];
+  activity_t owed_activity [$];
+  int frame_status_index = -1;
+  activity_t frame_activity;
+  activity_t last_activity;
+  int status_reads = 0;
+  bit status_trace = 1'b0;
+
+  // bank edges and the valid words that the status run sends outside the case streams
+  int bank_edge_index [BANK_COUNT] = '{default: 0};
+  int burst_words [BANK_COUNT] = '{default: 0};
+
   function automatic void fail(string message);
     error_count++;
     if (error_count <= ERROR_LIMIT) begin
@@ -263,6 +317,7 @@
       wait (setup_done);
       forever begin
         edge_time = bank_edge_time(b, edge_count);
+        bank_edge_index[b] = int'(edge_count);
         #(edge_time - $realtime);
         bank_clk[b] = 1'b1;
         #(edge_time + period / 2.0 - $realtime);
@@ -282,6 +337,7 @@
         @(posedge bank_clk[b]);
         edge_time = $realtime;
         edges_since_release[b] = bank_rst_n[b] ? edges_since_release[b] + 1 : 0;
+        note_bank_edge(b, edge_time, adc_valid[b] === 1'b1 && edges_since_release[b] > RELEASE_DROPPED_EDGES);
         #(drive_delay);
         if (stream_run && training_after_edge[b] == edges_since_release[b]) begin
           // the stream's line is used up, and a training word goes out in its place
@@ -293,6 +349,15 @@
           stream_hold[b]--;
           adc_valid[b] = 1'b0;
           adc_data[b] = {next_random(junk_random), next_random(junk_random)};
+        end else if (!stream_run && burst_words[b] != 0) begin
+          if (burst_words[b] > 0) begin
+            burst_words[b]--;
+          end
+          adc_valid[b] = 1'b1;
+          adc_data[b] = {next_random(junk_random), next_random(junk_random)};
+          if (adc_data[b] == TRAINING_WORD) begin
+            adc_data[b][0] = !adc_data[b][0];
+          end
         end else if (stream_run && line_index[b] < stream_lines) begin
           line = stream_memory[b * STREAM_DEPTH + line_index[b]];
           line_index[b]++;
@@ -428,10 +493,135 @@
     handover_left = 0;
     buffered_words = 0;
     owed_lengths.delete();
+    owed_status_index.delete();
+    owed_activity.delete();
     response_frame.delete();
     hold_pending = 1'b0;
   endfunction
 
+  // activity reports
+
+  function automatic void note_bank_edge(int bank_index, real edge_time, bit taken);
+    bit report;
+    report = taken || report_taken[bank_index];
+    report_taken[bank_index] = taken;
+    if (report && !report_high[bank_index]) begin
+      report_rise[bank_index].push_back(edge_time);
+      report_fall[bank_index].push_back(FAR_FUTURE);
+    end
+    if (!report && report_high[bank_index]) begin
+      report_fall[bank_index][report_fall[bank_index].size() - 1] = edge_time;
+    end
+    report_high[bank_index] = report;
+    while (report_fall[bank_index].size() > 0 && report_fall[bank_index][0] < edge_time - REPORT_MEMORY * period) begin
+      void'(report_rise[bank_index].pop_front());
+      void'(report_fall[bank_index].pop_front());
+    end
+  endfunction
+
+  // lit and active in the cycle that starts at edge_time, as the interface's ranges fix
+  // them: certain where the value is fixed, possible where it may be 1
+  function automatic activity_t activity_expected(real edge_time);
+    activity_t result;
+    real rise;
+    real fall;
+    real start;
+    real live_early;
+    real live_late;
+    result.lit_certain = 1'b0;
+    result.lit_possible = 1'b0;
+    result.active_certain = '0;
+    result.active_possible = '0;
+    result.edge_time = edge_time;
+    live_early = core_release_time + RELEASE_LIVE_EARLY * period;
+    live_late = core_release_time + RELEASE_LIVE_LATE * period;
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      for (int i = 0; i < report_rise[b].size(); i++) begin
+        rise = report_rise[b][i];
+        fall = report_fall[b][i];
+        if (edge_time >= rise + (ACTIVITY_DELAY + 1) * period + EDGE_MARGIN
+            && edge_time <= fall + ACTIVITY_DELAY * period - EDGE_MARGIN && edge_time >= live_late) begin
+          result.active_certain[b] = 1'b1;
+        end
+        if (edge_time > rise + ACTIVITY_DELAY * period - EDGE_MARGIN
+            && edge_time < fall + (ACTIVITY_DELAY + 1) * period + EDGE_MARGIN && edge_time > live_early) begin
+          result.active_possible[b] = 1'b1;
+        end
+
+        // the hold counts from the last cycle of active that follows the core reset
+        start = rise + (ACTIVITY_DELAY + 1) * period;
+        if (start < live_late) begin
+          start = live_late;
+        end
+        if (start + EDGE_MARGIN <= fall + (ACTIVITY_DELAY - 1) * period && edge_time >= start + EDGE_MARGIN
+            && edge_time <= fall + (ACTIVITY_DELAY + HOLD_CYCLES) * period - EDGE_MARGIN) begin
+          result.lit_certain = 1'b1;
+        end
+        if (edge_time > rise + ACTIVITY_DELAY * period - EDGE_MARGIN
+            && edge_time < fall + (ACTIVITY_DELAY + HOLD_CYCLES + 1) * period + EDGE_MARGIN
+            && fall + (ACTIVITY_DELAY + 1) * period > live_early) begin
+          result.lit_possible = 1'b1;
+        end
+      end
+    end
+    return result;
+  endfunction
+
+  function automatic string expected_bits(logic [4:0] certain, logic [4:0] possible, int high, int low);
+    string text;
+    text = "";
+    for (int i = high; i >= low; i--) begin
+      text = {text, certain[i] ? "1" : (possible[i] ? "-" : "0")};
+    end
+    return text;
+  endfunction
+
+  // each bit must be 1 where certain, 0 where not possible, and either in between
+  function automatic void check_activity(logic [31:0] word, activity_t expected);
+    logic [4:0] seen;
+    logic [4:0] certain;
+    logic [4:0] possible;
+    seen = word[STATUS_ACTIVE + 3:STATUS_LIT];
+    certain = {expected.active_certain, expected.lit_certain};
+    possible = {expected.active_possible, expected.lit_possible};
+    status_reads++;
+    last_activity = expected;
+    if ($isunknown(seen) || (seen & certain) != certain || (seen & ~possible) != '0) begin
+      fail($sformatf("STATUS %08h: lit %b, active %04b in the cycle from %0.3f ns, expected lit %s, active %s",
+                     word, seen[0], seen[4:1], expected.edge_time, expected_bits(certain, possible, 0, 0),
+                     expected_bits(certain, possible, 4, 1)));
+    end
+    if (status_trace) begin
+      $display("STATUS_READ %0.4f lit %b active %04b expected lit %s active %s%s", expected.edge_time / period,
+               seen[0], seen[4:1], expected_bits(certain, possible, 0, 0), expected_bits(certain, possible, 4, 1),
+               report_offsets(expected.edge_time));
+    end
+  endfunction
+
+  // the read's cycle against each bank's latest rise and fall, in core cycles
+  function automatic string report_offsets(real edge_time);
+    string text;
+    int last;
+    text = "";
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      last = -1;
+      for (int i = 0; i < report_rise[b].size(); i++) begin
+        if (report_rise[b][i] < edge_time) begin
+          last = i;
+        end
+      end
+      if (last < 0) begin
+        text = {text, $sformatf(" bank%0d - -", b)};
+      end else if (report_fall[b][last] >= FAR_FUTURE) begin
+        text = {text, $sformatf(" bank%0d %0.4f -", b, (edge_time - report_rise[b][last]) / period)};
+      end else begin
+        text = {text, $sformatf(" bank%0d %0.4f %0.4f", b, (edge_time - report_rise[b][last]) / period,
+                                (edge_time - report_fall[b][last]) / period)};
+      end
+    end
+    return text;
+  endfunction
+
   // response words that a packet asks for: a good read returns its registers
   function automatic int response_words(logic [31:0] words [$]);
     logic [31:0] covered [$];
@@ -449,22 +639,30 @@
     return 2;
   endfunction
 
-  function automatic void owe_response(int words);
+  function automatic void owe_response(int words, int status_index, activity_t expected);
     owed_lengths.push_back(words);
+    owed_status_index.push_back(status_index);
+    owed_activity.push_back(expected);
     handover_from = cycle + 2;
     handover_left = words;
   endfunction
 
-  // the parser's framing of the words that it takes; returns 1 at a packet's end
+  // the parser's framing of the words that it takes; returns 1 at a packet's end.
+  // A read takes the values of the cycle in which the parser takes its CRC word.
   function automatic bit parser_take(logic [31:0] word);
     int length;
+    int words;
+    int address;
+    int status_index;
+    activity_t expected;
     if (packet_words.size() == 0) begin
       if (!good_header(word)) begin
         return 1'b0;
       end
       length = int'(word[15:8]);
       if (length == 0 || length > REGISTER_COUNT) begin
-        owe_response(2);
+        expected = activity_expected(previous_edge_time);
+        owe_response(2, -1, expected);
         return 1'b1;
       end
       packet_words.push_back(word);
@@ -473,7 +671,11 @@
     packet_words.push_back(word);
     length = packet_words[0][23:22] == OP_WRITE ? int'(packet_words[0][15:8]) : 0;
     if (packet_words.size() == length + 2) begin
-      owe_response(response_words(packet_words));
+      words = response_words(packet_words);
+      address = int'(packet_words[0][21:16]);
+      status_index = words > 2 && address <= REG_STATUS && address + words - 2 > REG_STATUS ? REG_STATUS - address : -1;
+      expected = activity_expected(previous_edge_time);
+      owe_response(words, status_index, expected);
       packet_words.delete();
       return 1'b1;
     end
@@ -506,9 +708,15 @@
                        word, response_length, owed_lengths[0]));
         response_length = owed_lengths[0];
       end
+      frame_status_index = -1;
       if (owed_lengths.size() > 0) begin
         void'(owed_lengths.pop_front());
+        frame_status_index = owed_status_index.pop_front();
+        frame_activity = owed_activity.pop_front();
       end
+    end else if (frame_status_index >= 0 && response_frame.size() == frame_status_index + 1
+                 && response_frame.size() < response_length - 1) begin
+      check_activity(word, frame_activity);
     end
     response_frame.push_back(word);
     if (response_frame.size() == response_length) begin
@@ -905,6 +1113,7 @@
     end
     @(negedge core_clk);
     core_rst_n = 1'b1;
+    core_release_time = $realtime;
     wait_cycles(40);
   endtask
 
@@ -918,6 +1127,7 @@
   task automatic release_core_reset();
     @(negedge core_clk);
     core_rst_n = 1'b1;
+    core_release_time = $realtime;
   endtask
 
   task automatic pulse_bank_reset(int index, int cycles);
@@ -1093,7 +1303,7 @@
     logic [31:0] value;
     read_registers(REG_STATUS, 1);
     value = response_data[0];
-    if (value !== {19'h0, skew_error, slip, trained, 3'h0, aligned}) begin
+    if ((value & ~STATUS_ACTIVITY_MASK) !== {19'h0, skew_error, slip, trained, 3'h0, aligned}) begin
       fail($sformatf("STATUS %08h: expected aligned %0b, trained %04b, slip %04b, skew error %0b",
                      value, aligned, trained, slip, skew_error));
     end
@@ -1213,10 +1423,17 @@
               fail("ID read after the core reset");
             end
             read_registers(REG_CONTROL, 11);
-            if (response_data[0] !== 32'h3 || response_data[1] !== WINDOW_RESET || response_data[2] !== 32'h0) begin
+            if (response_data[0] !== 32'h3 || response_data[1] !== WINDOW_RESET
+                || (response_data[2] & ~STATUS_ACTIVITY_MASK) !== 32'h0) begin
               fail($sformatf("after the core reset CONTROL %08h, WINDOW %08h, STATUS %08h",
                              response_data[0], response_data[1], response_data[2]));
             end
+
+            // the traffic goes on through the core reset, so lit and active are live again
+            if (response_data[2][STATUS_ACTIVE + 3:STATUS_LIT] !== 5'b11111
+                || {last_activity.active_certain, last_activity.lit_certain} !== 5'b11111) begin
+              fail($sformatf("after the core reset in mid-traffic STATUS %08h, expected lit and active set", response_data[2]));
+            end
             for (int i = 3; i < 11; i++) begin
               if (response_data[i] !== 32'h0) begin
                 fail($sformatf("register %0d is %08h after the core reset", i + 1, response_data[i]));
@@ -1256,6 +1473,205 @@
     check_status(1'b1, 4'hF);
   endtask
 
+  // the n-th rising edge of a bank clock after time_point
+  function automatic real bank_edge_after(int bank_index, real time_point, int n);
+    longint index;
+    index = bank_edge_index[bank_index] > 0 ? longint'(bank_edge_index[bank_index] - 1) : 0;
+    while (bank_edge_time(bank_index, index) <= time_point) begin
+      index++;
+    end
+    return bank_edge_time(bank_index, index + longint'(n - 1));
+  endfunction
+
+  task automatic wait_until(real time_point);
+    while ($realtime < time_point) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  // A STATUS read queued at a falling edge reports the cycle that starts two and a half
+  // cycles later, so the read that reports the cycle nearest to target is queued here.
+  task automatic status_read(real target);
+    @(negedge core_clk);
+    while ($realtime + 3.0 * period <= target) begin
+      @(negedge core_clk);
+    end
+    check_status(1'b0, 4'h0);
+  endtask
+
+  // A burst started at a falling edge goes out from the first bank edge that the driver
+  // has not yet served, and the bank takes its first word at the next. The reads fall
+  // offset cycles after the first word, after the last, and after the hold.
+  task automatic status_burst(logic [3:0] banks, int offset);
+    real start;
+    real first;
+    real last;
+    real word;
+    @(negedge core_clk);
+    start = $realtime + 3.0 * period;
+    first = FAR_FUTURE;
+    last = 0.0;
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      if (banks[b]) begin
+        word = bank_edge_after(b, start - drive_delay, 2);
+        first = word < first ? word : first;
+        word += (STATUS_BURST - 1) * period;
+        last = word > last ? word : last;
+      end
+    end
+    fork
+      begin
+        #(start - $realtime);
+        for (int b = 0; b < BANK_COUNT; b++) begin
+          if (banks[b]) begin
+            burst_words[b] = STATUS_BURST;
+          end
+        end
+      end
+      begin
+        status_read(first + (0.5 + offset) * period);
+        status_read(last + (ACTIVITY_DELAY + 0.5 + offset) * period);
+        status_read(last + (HOLD_CYCLES + 1.5 + offset) * period);
+      end
+    join
+    wait_until(last + (HOLD_CYCLES + 12) * period);
+  endtask
+
+  // a bank reset in mid-traffic: reads after the last word that it lets in and after the
+  // first word that the bank takes again
+  task automatic status_bank_reset(int bank_index, int offset);
+    real last;
+    real first;
+    wait_bank_edge(bank_index, 1'b1);
+    last = $realtime;
+    #(0.41 * period);
+    bank_rst_n[bank_index] = 1'b0;
+    status_read(last + (ACTIVITY_DELAY + 0.5 + offset) * period);
+    while ($realtime < last + 20.0 * period) begin
+      wait_bank_edge(bank_index, 1'b1);
+    end
+    wait_bank_edge(bank_index, 1'b0);
+    bank_rst_n[bank_index] = 1'b1;
+    first = bank_edge_after(bank_index, $realtime, RELEASE_DROPPED_EDGES + 1);
+    status_read(first + (0.5 + offset) * period);
+    wait_cycles(10);
+  endtask
+
+  // A core reset in mid-traffic. With the traffic going on, the read offered during the
+  // reset and answered first after it sees every field live, and the hold then runs
+  // from the last word as usual. With the traffic stopped inside the reset, the hold
+  // was cleared, so the channel reads dark at once.
+  task automatic status_core_reset(int offset);
+    int awaited;
+    real stop;
+    real last;
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      burst_words[b] = -1;
+    end
+    wait_cycles(20 + offset);
+    assert_core_reset();
+    wait_cycles(RESET_GRACE + 2);
+    awaited = responses_completed + 1;
+    send_request(OP_READ, REG_STATUS, 1, no_payload);
+    wait_cycles(4 + offset);
+    release_core_reset();
+    receive_response(OP_READ, REG_STATUS, 1, awaited);
+    if (response_data.size() != 1 || response_data[0][STATUS_ACTIVE + 3:STATUS_LIT] !== 5'b11111
+        || {last_activity.active_certain, last_activity.lit_certain} !== 5'b11111) begin
+      fail("STATUS after a core reset in mid-traffic: lit and active are not live");
+    end
+
+    @(negedge core_clk);
+    stop = $realtime;
+    last = 0.0;
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      burst_words[b] = 0;
+      last = bank_edge_after(b, stop - drive_delay, 1) > last ? bank_edge_after(b, stop - drive_delay, 1) : last;
+    end
+    status_read(last + (HOLD_CYCLES + 1.5 + offset) * period);
+    wait_until(last + (HOLD_CYCLES + 12) * period);
+
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      burst_words[b] = -1;
+    end
+    wait_cycles(20);
+    assert_core_reset();
+    wait_cycles(RESET_GRACE + offset);
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      burst_words[b] = 0;
+    end
+    wait_cycles(2);
+    awaited = responses_completed + 1;
+    send_request(OP_READ, REG_STATUS, 1, no_payload);
+    wait_cycles(8);
+    release_core_reset();
+    receive_response(OP_READ, REG_STATUS, 1, awaited);
+    if (response_data.size() != 1 || response_data[0][STATUS_ACTIVE + 3:STATUS_LIT] !== 5'b00000
+        || {last_activity.active_possible, last_activity.lit_possible} !== 5'b00000) begin
+      fail("STATUS after a core reset that stopped the traffic: the channel does not read dark");
+    end
+    wait_cycles(20);
+  endtask
+
+  // new bank clock phases, taken while every bank is held in reset
+  task automatic status_new_phases();
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      bank_rst_n[b] = 1'b0;
+    end
+    wait_cycles(4);
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      phase_step[b] += STATUS_PHASE_STEP * period;
+    end
+    wait_cycles(10);
+    for (int b = 0; b < BANK_COUNT; b++) begin
+      wait_bank_edge(b, 1'b0);
+      bank_rst_n[b] = 1'b1;
+    end
+    wait_cycles(40);
+  endtask
+
+  // lit and active at each change, at several sets of bank clock phases
+  task automatic run_status();
+    real offset_ps [BANK_COUNT];
+    status_trace = 1'b1;
+    power_up(1'b0);
+    for (int set = 0; set < STATUS_PHASE_SETS; set++) begin
+      watchdog_limit = cycle + 64'd12000;
+      if (set > 0) begin
+        status_new_phases();
+      end
+      for (int b = 0; b < BANK_COUNT; b++) begin
+        offset_ps[b] = 1000.0 * (phase[b] + phase_step[b]);
+        offset_ps[b] -= 1000.0 * period * $floor((phase[b] + phase_step[b]) / period);
+      end
+      $display("STATUS_SET %0d phases %0.0f %0.0f %0.0f %0.0f ps", set, offset_ps[0], offset_ps[1], offset_ps[2], offset_ps[3]);
+
+      // a dark channel waking, then each bank lit alone
+      for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
+        status_burst(4'hF, offset);
+      end
+      for (int b = 0; b < BANK_COUNT; b++) begin
+        for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
+          status_burst(4'h1 << b, offset);
+        end
+      end
+
+      // resets in mid-traffic
+      for (int b = 0; b < BANK_COUNT; b++) begin
+        burst_words[b] = -1;
+      end
+      wait_cycles(20);
+      for (int b = 0; b < BANK_COUNT; b++) begin
+        for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
+          status_bank_reset(b, offset);
+        end
+      end
+      for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
+        status_core_reset(offset);
+      end
+    end
+  endtask
+
   task automatic run_dark();
     int start;
     int length;
@@ -1921,7 +2337,11 @@
       "spread": run_traffic("spread");
       "retrain": run_retrain();
       "resets": run_resets();
-      "dark": run_dark();
+      "dark": begin
+        run_dark();
+        run_status();
+      end
+      "status": run_status();
       "config": begin
         run_config();
         run_cfgstream();
@@ -1937,6 +2357,7 @@
     endcase
 
     wait_cycles(10);
+    $display("%0d STATUS reads checked for lit and active", status_reads);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/tests/unit/config/cpnc_config_tb.sv
+++ b/tests/unit/config/cpnc_config_tb.sv
@@ -36,6 +36,10 @@
   logic [BANKS*DELAY_BITS-1:0] measured = '0;
   logic [BANKS*PHASE_BITS-1:0] phase = '0;
 
+  // the activity inputs stay low, so STATUS reads as the vectors expect
+  logic lit = 1'b0;
+  logic [BANKS-1:0] active = '0;
+
   cpnc_config dut (
     .clk           (clk),
     .rst_n         (rst_n),
@@ -57,7 +61,9 @@
     .slip          (slip),
     .skew_error    (skew_error),
     .measured      (measured),
-    .phase         (phase)
+    .phase         (phase),
+    .lit           (lit),
+    .active        (active)
   );
 
   always #0.5 clk = ~clk;
