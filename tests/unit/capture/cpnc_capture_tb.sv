`timescale 1ps / 1fs

module cpnc_capture_tb;
  import cpnc_pkg::*;

  localparam real PERIOD = 888.889;
  localparam int MAX_WORDS = 131072;
  localparam int DARK_CYCLES = 100;
  localparam int RESYNC_CYCLES = 80;
  localparam int DRAIN_CYCLES = 200;

  int seed = 1;
  int cycles = 30000;
  real phase_ps = 300.0;
  real wander_ps = 0.0;
  real wander_cycles = 4000.0;
  int expect_slip = 0;

  logic core_clk = 1'b0;
  logic bank_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic bank_rst_n = 1'b1;
  logic [WORD_BITS-1:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic scan_en = 1'b0;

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
    .scan_en         (scan_en),
    .raw_data        (raw_data),
    .raw_valid       (raw_valid),
    .raw_train       (raw_train),
    .act             (act),
    .slip            (slip)
  );

  // clocks: the bank clock has its own phase and wanders around it
  always #(PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    real next_edge;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("phase_ps=%f", phase_ps));
    void'($value$plusargs("wander_ps=%f", wander_ps));
    void'($value$plusargs("slip=%d", expect_slip));
    void'($urandom(seed));
    #(phase_ps);
    for (int k = 1; ; k++) begin
      bank_clk = 1'b1;
      next_edge = phase_ps + k * PERIOD + wander_ps * $sin(6.2831853 * k / wander_cycles);
      #(PERIOD / 2.0);
      bank_clk = 1'b0;
      #(next_edge - $realtime);
    end
  end

  // bank side: words carry the index that they get when captured
  logic [WORD_BITS-1:0] words [MAX_WORDS];
  real capture_time [MAX_WORDS];
  int capture_cycle [MAX_WORDS];
  int bank_cycle = 0;
  int captured = 0;
  int core_cycle = 0;
  int dark = 0;
  int density = 100;
  int resync = 0;
  int reset_pending = 0;
  logic placed = 1'b1;
  int must_see = -1;
  logic bank_reset_before = 1'b0;

  always @(posedge bank_clk) begin
    logic valid;
    if (bank_reset_n && !bank_reset_before) begin
      must_see = captured;
    end
    bank_reset_before = bank_reset_n;
    if (bank_reset_n && adc_valid) begin
      words[captured] = adc_data;
      capture_time[captured] = $realtime;
      capture_cycle[captured] = bank_cycle;
      captured++;
    end
    bank_cycle++;
    valid = 1'b0;
    if (dark > 0) begin
      dark--;
    end else if (core_cycle < cycles - DRAIN_CYCLES) begin
      valid = ($urandom % 100) < density;
      if (($urandom % 3000) == 0) begin
        dark = DARK_CYCLES + $urandom % 300;
      end
      if (($urandom % 2000) == 0) begin
        density = ($urandom % 2 == 1) ? 100 : 1 + $urandom % 99;
      end
    end
    adc_valid <= valid;
    if (valid && reset_pending == 0 && resync == 0 && placed && ($urandom % 400) == 0) begin
      adc_data <= TRAIN_WORD;
    end else begin
      adc_data <= {captured[31:0], $urandom};
    end
  end

  // resets: the core reset arrives synchronously as the top delivers it, the bank reset at any time
  int core_hold = 0;
  int bank_hold = 0;
  int resets = 0;

  initial begin
    #(0.3 * PERIOD);
    bank_rst_n = 1'b0;
    #(3.7 * PERIOD);
    bank_rst_n = 1'b1;
  end

  // a reset is announced some cycles ahead so that no training word is in flight when it comes
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == 6) begin
      core_rst_n <= 1'b1;
    end
    if (reset_pending > 1) begin
      reset_pending--;
    end else if (reset_pending == 1) begin
      reset_pending = 0;
      resets++;
      if ($urandom % 2 == 1) begin
        core_rst_n <= 1'b0;
        core_hold = 1 + $urandom % 20;
      end else begin
        bank_rst_n <= #(PERIOD * ($urandom % 100) / 100.0) 1'b0;
        bank_hold = 2 + $urandom % 20;
      end
    end else if (core_cycle > 1000 && core_cycle < cycles - 2 * DRAIN_CYCLES && core_rst_n && bank_rst_n
                 && core_hold == 0 && bank_hold == 0 && ($urandom % 5000) == 0) begin
      reset_pending = RESYNC_CYCLES;
    end else if (core_hold > 0) begin
      core_hold--;
      if (core_hold == 0) begin
        core_rst_n <= 1'b1;
      end
    end else if (bank_hold > 0) begin
      bank_hold--;
      if (bank_hold == 0) begin
        bank_rst_n <= #(PERIOD * ($urandom % 100) / 100.0) 1'b1;
      end
    end
  end

  // words in flight at a reset are lost; the next words are placed by their index
  always @(negedge core_reset_n or negedge bank_core_reset_n) begin
    if (core_cycle > 10) begin
      resync = RESYNC_CYCLES;
      placed = 1'b0;
    end
  end

  // core side, sampled in the middle of each cycle
  int next_index = -1;
  int outputs = 0;
  int lost = 0;
  int trains = 0;
  int errors = 0;
  int since_valid = 1000;
  int leads = 0;
  int slip_seen = 0;
  int slip_held = 0;
  int reset_cycles = 0;
  logic act_before = 1'b0;
  logic rise_pending = 1'b0;
  real act_rise = 0.0;
  real latency_min = 1.0e9;
  real latency_max = 0.0;
  real lead_min = 1.0e9;
  real lead_max = 0.0;
  int read_cycle = 0;
  int spaced_index = -1;
  int spaced_cycle = 0;
  int spacings = 0;

  task automatic fail(input string message);
    if (expect_slip == 0) begin
      $error("%s", message);
    end
    errors++;
  endtask

  // the rules checked every cycle report their first few misses and count the rest
  localparam int REPORTS = 5;

  int spacing_misses = 0;
  int dark_act_misses = 0;

  task automatic fail_counted(inout int misses, input string message);
    misses++;
    if (misses <= REPORTS) begin
      fail(message);
    end else begin
      errors++;
    end
  endtask

  always @(negedge core_clk) begin
    real edge_time;
    edge_time = $realtime - PERIOD / 2.0;
    if (resync > 0 && core_reset_n && bank_core_reset_n) begin
      resync--;
    end
    if (!core_reset_n || !bank_core_reset_n) begin
      reset_cycles++;
      spaced_index = -1;
    end else begin
      reset_cycles = 0;
    end
    read_cycle++;

    if (core_cycle > 12 && $isunknown({raw_data, raw_valid, raw_train, act, slip})) begin
      fail("unknown output after reset");
    end
    if (!raw_valid && (raw_data != '0 || raw_train)) begin
      fail($sformatf("invalid raw word not zero: %h, raw_train %b", raw_data, raw_train));
    end
    if (raw_valid && raw_train != (raw_data == TRAIN_WORD)) begin
      fail($sformatf("raw_train %b with %h", raw_train, raw_data));
    end

    // the first rise since the last word on raw_data
    if (act && !act_before && !rise_pending) begin
      act_rise = edge_time;
      rise_pending = 1'b1;
    end
    act_before = act;

    if (raw_valid) begin
      int index;
      real latency;
      outputs++;
      if (raw_train) begin
        trains++;
      end
      index = next_index;
      if (next_index < 0 || resync > 0 || !placed) begin
        index = int'(raw_data[63:32]);
        if (raw_train || index >= captured || (next_index >= 0 && index < next_index)) begin
          fail($sformatf("word %h after a reset is out of order", raw_data));
          index = next_index;
        end else if (next_index >= 0) begin
          lost += index - next_index;
        end
      end
      if (must_see >= 0 && index >= must_see) begin
        if (index != must_see) begin
          fail($sformatf("words %0d to %0d after a bank reset lost", must_see, index - 1));
        end
        must_see = -1;
      end
      if (index < 0 || index >= captured || words[index] != raw_data) begin
        fail($sformatf("word %0d: %h", index, raw_data));
      end else begin
        latency = (edge_time - capture_time[index]) / PERIOD;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
      if (since_valid >= DARK_CYCLES) begin
        real lead;
        lead = (edge_time - act_rise) / PERIOD;
        leads++;
        if (lead < lead_min) lead_min = lead;
        if (lead > lead_max) lead_max = lead;
        if (lead < 1.5 || (wander_ps == 0.0 && lead < 2.5)) begin
          fail($sformatf("act leads the first word after a dark period by %0.2f cycles", lead));
        end
      end
      if (spaced_index >= 0 && index > spaced_index && index < captured) begin
        spacings++;
        if (read_cycle - spaced_cycle != capture_cycle[index] - capture_cycle[spaced_index]) begin
          fail_counted(spacing_misses, $sformatf("entry valid bits: words %0d and %0d %0d cycles apart on raw_data, captured %0d bank cycles apart",
                         spaced_index, index, read_cycle - spaced_cycle,
                         capture_cycle[index] - capture_cycle[spaced_index]));
        end
      end
      spaced_index = (core_reset_n && bank_core_reset_n) ? index : -1;
      spaced_cycle = read_cycle;
      next_index = index + 1;
      placed = core_reset_n && bank_core_reset_n;
      since_valid = 0;
      rise_pending = 1'b0;
    end else begin
      since_valid++;
    end

    if (slip) begin
      slip_seen = 1;
    end
    if (reset_cycles > 3 && slip) begin
      $error("slip flag held through a reset");
      errors++;
      slip_held++;
    end
  end

  // act low on a dark bank
  localparam int ACT_FALL_CYCLES = 10;

  real last_offer = 0.0;
  real fall_max = 0.0;
  int falls = 0;
  logic act_high = 1'b0;

  always @(posedge bank_clk) begin
    if (adc_valid) begin
      last_offer = $realtime;
    end
  end

  always @(negedge core_clk) begin
    real dark_cycles;
    dark_cycles = ($realtime - PERIOD / 2.0 - last_offer) / PERIOD;
    if (act_high && act === 1'b0) begin
      falls++;
      if (dark_cycles > fall_max) fall_max = dark_cycles;
    end
    act_high = (act === 1'b1);
    if (core_cycle > 12 && act !== 1'b0 && dark_cycles > ACT_FALL_CYCLES) begin
      fail_counted(dark_act_misses, $sformatf("act high on a dark bank, %0.2f cycles after the last valid word", dark_cycles));
    end
  end

  // data gates, one entry edge for each word captured
  int entry_edges = 0;
  logic [7:0] entry_clk_before = '0;

  always @(dut.entry_clk) begin
    entry_edges += $countones(dut.entry_clk & ~entry_clk_before);
    entry_clk_before = dut.entry_clk;
  end

  always @(posedge core_clk) begin
    if (core_cycle == cycles) begin
      if (next_index != captured) begin
        fail($sformatf("%0d words captured, last word out %0d", captured, next_index - 1));
      end
      if (lost > 40 * resets) begin
        fail($sformatf("%0d words lost at %0d resets", lost, resets));
      end
      $display("%0d words captured, %0d out, %0d lost at %0d resets, %0d training words",
               captured, outputs, lost, resets, trains);
      $display("latency %0.2f to %0.2f cycles from the capturing edge to raw_data", latency_min, latency_max);
      $display("act lead %0.2f to %0.2f cycles over %0d dark periods", lead_min, lead_max, leads);
      $display("act falls at most %0.2f cycles after the last valid word, %0d falls", fall_max, falls);
      $display("%0d spacings of words on raw_data checked, %0d wrong", spacings, spacing_misses);
      $display("act stayed high in %0d cycles of a dark bank", dark_act_misses);
      $display("gated edges: %0d entry for %0d captured", entry_edges, captured);
      if (entry_edges != captured) begin
        fail("a data gate passed an edge without a word to write, or missed one");
      end
      if (expect_slip != 0) begin
        $display("slip %0s", (slip_seen != 0) ? "seen" : "not seen");
        errors = (slip_seen != 0 && slip_held == 0) ? 0 : 1;
      end else if (slip_seen != 0) begin
        fail("slip flag set");
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

endmodule
