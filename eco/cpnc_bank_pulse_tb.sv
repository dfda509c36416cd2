module cpnc_bank_pulse_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import cpnc_pkg::*;

  localparam real PERIOD = 888.889;
  localparam real INPUT_DELAY = 310.0;
  localparam real DRIVE_DELAY = 100.0;

  // pulse widths in ps, and offsets spread over the period after a core_clk rising edge
  localparam int WIDTH_COUNT = 14;
  localparam int WIDTHS [WIDTH_COUNT] = '{50, 100, 150, 220, 300, 450, 600, 750, 889, 1000, 1150, 1300, 1550, 1778};
  localparam int OFFSET_COUNT = 12;

  // Half a picosecond keeps the end of every pulse off the bank clock edges of whole-picosecond
  // phases, where the order of the release and the edge would be the simulator's choice.
  localparam real OFFSET_FIRST = 37.5;

  // the settling after each restore is lengthened by 0 to 7 cycles, so that the pulses of
  // every width and offset meet each value of the write pointer
  localparam int POINTER_COUNT = 8;
  localparam int TRIAL_LIMIT = WIDTH_COUNT * OFFSET_COUNT * POINTER_COUNT;

  localparam int POWER_UP_CYCLES = 20;
  localparam int STEADY_CYCLES = 96;
  localparam int TRAFFIC_CYCLES = 60;
  localparam int RESTORE_BANK_CYCLES = 6;
  localparam int SETTLE_CYCLES = 40;
  localparam real RESTORE_OFFSET = 0.37 * PERIOD;

  // A reset may lose only the words launched from the reference latency before it starts up to the
  // first word that it accepts. The bank copy of the reset rises at the second bank edge after the
  // pin, and the word launched at that edge is on the port at the next one, where it is written.
  localparam int FIRST_EDGE = 2;

  // a word not out this many cycles after its launch counts as lost
  localparam int OUT_LIMIT = 16;

  localparam int MAX_WORDS = 262144;
  localparam int MESSAGE_LIMIT = 5;
  localparam logic [31:0] CHECK_MASK = 32'hA5C3_5A3C;

  // ports
  logic                            core_clk = 1'b0;
  logic                            bank_clk = 1'b0;
  logic                            bank_rst_n = 1'b0;
  logic                            core_rst_n = 1'b0;
  logic [WORD_BITS-1:0]            adc_data = '0;
  logic                            adc_valid = 1'b0;
  logic [WORD_BITS-1:0]            raw_data;
  logic                            raw_valid;
  logic                            raw_train;
  logic                            est_valid;
  logic [PHASE_BITS-1:0]           est_phase;
  logic [TONE_BITS-1:0]            est_tone_c;
  logic [TONE_BITS-1:0]            est_tone_s;
  logic                            act;
  logic [WORD_BITS-1:0]            out_data;
  logic                            out_valid;
  logic                            sts_bank_reset;
  logic                            sts_slip;
  logic [SCAN_CHAINS_BANK-1:0]     scan_out;

  cpnc_bank dut (
    .bank_clk        (bank_clk),
    .bank_rst_n      (bank_rst_n),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .core_clk        (core_clk),
    .core_gclk       (core_clk),
    .core_rst_n      (core_rst_n),
    .raw_data        (raw_data),
    .raw_valid       (raw_valid),
    .raw_train       (raw_train),
    .est_valid       (est_valid),
    .est_phase       (est_phase),
    .est_tone_c      (est_tone_c),
    .est_tone_s      (est_tone_s),
    .act             (act),
    .smp_data        ('0),
    .smp_valid       (1'b0),
    .cor_data        ('0),
    .cor_tone_c      ('0),
    .cor_tone_s      ('0),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .ctl_window_log2 (WINDOW_LOG2_BITS'(6)),
    .ctl_tone_enable (1'b0),
    .sts_bank_reset  (sts_bank_reset),
    .sts_slip        (sts_slip),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // run settings
  real phase = 300.0;
  int trial_count = TRIAL_LIMIT;

  // rules and their failures
  typedef enum int {
    RULE_ONCE,
    RULE_ORDER,
    RULE_WORD,
    RULE_LATENCY,
    RULE_SLIP,
    RULE_LOSS,
    RULE_FIRST,
    RULE_KNOWN,
    RULE_COUNT
  } rule_t;

  string rule_name [RULE_COUNT] = '{"once", "order", "word", "latency", "slip", "loss", "first", "known"};
  int rule_checks [RULE_COUNT] = '{default: 0};
  int rule_failures [RULE_COUNT] = '{default: 0};
  int rule_trials [RULE_COUNT] = '{default: 0};
  int trial_failures [RULE_COUNT] = '{default: 0};

  // cycle c runs from rising edge c of core_clk to rising edge c + 1
  int cycle = 0;
  int trial = -1;

  function automatic void check(rule_t rule, bit good, string message);
    rule_checks[rule]++;
    if (good) begin
      return;
    end
    rule_failures[rule]++;
    trial_failures[rule]++;
    if (rule_failures[rule] <= MESSAGE_LIMIT) begin
      $error("cycle %0d, trial %0d: %s: %s", cycle, trial, rule_name[rule], message);
    end
  endfunction

  // clocks from absolute edge times, so that the phase holds exactly
  bit clocks_run = 1'b0;

  initial begin : core_clock_generator
    wait (clocks_run);
    for (int k = 1; ; k++) begin
      #(k * PERIOD - $realtime);
      cycle = k;
      core_clk = 1'b1;
      #(k * PERIOD + PERIOD / 2.0 - $realtime);
      core_clk = 1'b0;
    end
  end

  initial begin : bank_clock_generator
    wait (clocks_run);
    for (int k = 1; ; k++) begin
      #(k * PERIOD + phase - $realtime);
      bank_clk = 1'b1;
      #(k * PERIOD + phase + PERIOD / 2.0 - $realtime);
      bank_clk = 1'b0;
    end
  end

  // traffic: every bank edge launches the next index, after the ADC's input delay
  real launch_time [MAX_WORDS];
  int launch_cycle [MAX_WORDS];
  int launched = 0;

  function automatic logic [WORD_BITS-1:0] word_of(int index);
    return {index[31:0], index[31:0] ^ CHECK_MASK};
  endfunction

  // bank edges since the latest release, and the first word that each reset accepts
  localparam int RESET_LIMIT = 2 * TRIAL_LIMIT + 4;

  int first_word [RESET_LIMIT];
  int release_edges = FIRST_EDGE;
  int resets = 0;

  always @(posedge bank_clk) begin
    if (launched < MAX_WORDS) begin
      launch_time[launched] = $realtime;
      launch_cycle[launched] = cycle;
      if (release_edges < FIRST_EDGE) begin
        release_edges++;
        if (release_edges == FIRST_EDGE) begin
          first_word[resets - 1] = launched;
        end
      end
      adc_data <= #(INPUT_DELAY) word_of(launched);
      adc_valid <= #(INPUT_DELAY) 1'b1;
      launched++;
    end else begin
      check(RULE_WORD, 1'b0, $sformatf("more than %0d words launched", MAX_WORDS));
    end
  end

  // resets in the run, with the window of launches that each may lose
  real reset_start [RESET_LIMIT];
  real reset_end [RESET_LIMIT];
  int reset_lost [RESET_LIMIT];
  int reset_window_words [RESET_LIMIT];

  task automatic release_bank_reset(real start);
    reset_start[resets] = start;
    bank_rst_n = 1'b1;
    reset_end[resets] = $realtime;
    reset_lost[resets] = 0;
    reset_window_words[resets] = 0;
    first_word[resets] = -1;
    release_edges = 0;
    resets++;
  endtask

  task automatic bank_reset(real width);
    real start;
    start = $realtime;
    bank_rst_n = 1'b0;
    #(width);
    release_bank_reset(start);
  endtask

  // raw words, sampled in the middle of each cycle
  typedef enum int {
    STAGE_NONE,
    STAGE_POWER_UP,
    STAGE_LONG_RESET,
    STAGE_TRIALS
  } stage_t;

  stage_t stage = STAGE_NONE;
  bit seen [MAX_WORDS];
  int out_cycle [MAX_WORDS];
  int out_count [MAX_WORDS];
  int last_index = -1;
  int first_index = -1;
  int reference = -1;
  int reference_min [STAGE_TRIALS];
  int reference_max [STAGE_TRIALS];
  int trial_latency_min = 0;
  int trial_latency_max = 0;
  int trial_words = 0;
  int trial_first_cycle = -1;
  bit trial_slip = 1'b0;
  bit after_pulse = 1'b0;
  int pulse_cycle = 0;
  bit monitor_on = 1'b0;

  task automatic take_word();
    int index;
    int latency;
    index = int'(raw_data[63:32]);
    check(RULE_WORD, index >= 0 && index < launched && raw_data == word_of(index) && raw_train === 1'b0,
          $sformatf("raw word %h with raw_train %b is no launched word", raw_data, raw_train));
    if (index < 0 || index >= launched || raw_data != word_of(index)) begin
      return;
    end
    check(RULE_ONCE, !seen[index], $sformatf("word %0d leaves raw_data again, first in cycle %0d", index,
                                             seen[index] ? out_cycle[index] : -1));
    check(RULE_ORDER, index > last_index, $sformatf("word %0d leaves after word %0d", index, last_index));
    if (!seen[index]) begin
      out_cycle[index] = cycle;
    end
    seen[index] = 1'b1;
    out_count[index]++;
    last_index = index;
    if (first_index < 0) begin
      first_index = index;
    end

    // core_clk edges after the launching bank edge, up to the one that puts the word out
    latency = cycle - launch_cycle[index];
    if (stage == STAGE_TRIALS) begin
      check(RULE_LATENCY, latency == reference, $sformatf("word %0d takes %0d cycles from its launch, %0d before",
                                                         index, latency, reference));
      if (after_pulse && cycle > pulse_cycle) begin
        trial_words++;
        if (trial_first_cycle < 0) begin
          trial_first_cycle = cycle;
        end
        if (latency < trial_latency_min) trial_latency_min = latency;
        if (latency > trial_latency_max) trial_latency_max = latency;
      end
    end else begin
      if (latency < reference_min[stage]) reference_min[stage] = latency;
      if (latency > reference_max[stage]) reference_max[stage] = latency;
    end
  endtask

  always @(negedge core_clk) begin
    if (monitor_on) begin
      check(RULE_KNOWN, !$isunknown({raw_valid, sts_slip}) && (raw_valid !== 1'b1 || !$isunknown({raw_data, raw_train})),
            $sformatf("raw_valid %b, raw_train %b, sts_slip %b, raw_data %h", raw_valid, raw_train, sts_slip, raw_data));
      check(RULE_SLIP, sts_slip === 1'b0, "sts_slip set");
      if (sts_slip === 1'b1 && after_pulse) begin
        trial_slip = 1'b1;
      end
      if (raw_valid === 1'b1) begin
        take_word();
      end
    end
  end

  // launches in a reset's loss window, which ends before the reset's first word
  function automatic bit in_window(int index, int r);
    return launch_time[index] >= reset_start[r] - reference * PERIOD && (first_word[r] < 0 || index < first_word[r]);
  endfunction

  // The first word that each reset accepts has left raw_data exactly once, at the reference
  // latency, by the time it is due.
  int first_checked = 0;
  int first_latency [RESET_LIMIT];
  int first_count [RESET_LIMIT];

  function automatic string outcome(int r);
    if (first_count[r] == 0) begin
      return "never left raw_data";
    end
    if (first_count[r] > 1) begin
      return $sformatf("left raw_data %0d times", first_count[r]);
    end
    return $sformatf("left raw_data once, %0d cycles after its launch", first_latency[r]);
  endfunction

  task automatic check_first();
    while (first_checked < resets && first_word[first_checked] >= 0
           && launch_cycle[first_word[first_checked]] + OUT_LIMIT <= cycle) begin
      int index;
      bit race;
      index = first_word[first_checked];
      first_count[first_checked] = out_count[index];
      first_latency[first_checked] = out_count[index] > 0 ? out_cycle[index] - launch_cycle[index] : -1;
      race = 1'b0;
      for (int i = index - FIRST_EDGE; i < index; i++) begin
        if (i >= 0 && launch_time[i] > reset_end[first_checked] - 0.001 && launch_time[i] < reset_end[first_checked] + 0.001) begin
          race = 1'b1;
        end
      end
      if (race) begin
        check(RULE_FIRST, 1'b0, $sformatf("reset %0d ends on a bank clock edge, where the simulator picks its first word",
                                          first_checked));
      end else begin
        check(RULE_FIRST, out_count[index] == 1 && first_latency[first_checked] == reference,
              $sformatf("word %0d, the first accepted after reset %0d, %s, %0d before", index, first_checked,
                        outcome(first_checked), reference));
      end
      first_checked++;
    end
  endtask

  // Every word launched since the last scan and due out by now has left raw_data, or lies in
  // the window of one of the latest resets.
  int scanned = 0;

  task automatic check_losses();
    check_first();
    while (scanned < launched && launch_cycle[scanned] + OUT_LIMIT <= cycle) begin
      if (!seen[scanned]) begin
        int owner;
        owner = -1;
        for (int r = resets - 1; r >= 0 && r >= resets - 3; r--) begin
          if (in_window(scanned, r)) begin
            owner = r;
          end
        end
        check(RULE_LOSS, owner >= 0, $sformatf("word %0d, launched in cycle %0d, never left raw_data", scanned,
                                               launch_cycle[scanned]));
        if (owner >= 0) begin
          reset_lost[owner]++;
        end
      end
      scanned++;
    end
  endtask

  function automatic int window_words(int r);
    int count;
    count = 0;
    for (int i = launched - 1; i >= 0 && launch_time[i] >= reset_start[r] - (reference + 1) * PERIOD; i--) begin
      if (in_window(i, r)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string first_report(int r);
    if (r >= first_checked) begin
      return "first accepted word not yet due";
    end
    return {"first accepted word ", outcome(r)};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // a reset of six bank cycles, then traffic until the buffer runs steady again
  task automatic restore(int extra_cycles);
    @(posedge core_clk);
    #(RESTORE_OFFSET);
    bank_reset(RESTORE_BANK_CYCLES * PERIOD);
    wait_cycles(SETTLE_CYCLES + extra_cycles);
  endtask

  function automatic string failure_report();
    string text;
    text = "";
    for (int rule = 0; rule < RULE_COUNT; rule++) begin
      if (trial_failures[rule] > 0) begin
        text = {text, " ", rule_name[rule]};
      end
    end
    if (text == "") begin
      return "pass";
    end
    return {"FAIL (", text.substr(1, text.len() - 1), ")"};
  endfunction

  task automatic run_trial(int trial_index);
    real width;
    real offset;
    int pulse;
    int settled;
    trial = trial_index;
    settled = trial_index == 0 ? STEADY_CYCLES : SETTLE_CYCLES + trial_index % POINTER_COUNT;
    width = real'(WIDTHS[trial_index / (OFFSET_COUNT * POINTER_COUNT)]);
    offset = OFFSET_FIRST + ((trial_index / POINTER_COUNT) % OFFSET_COUNT) * PERIOD / OFFSET_COUNT;
    for (int rule = 0; rule < RULE_COUNT; rule++) begin
      trial_failures[rule] = 0;
    end
    trial_latency_min = 1000000;
    trial_latency_max = -1;
    trial_words = 0;
    trial_first_cycle = -1;
    trial_slip = 1'b0;
    after_pulse = 1'b0;

    // the pulse, then traffic
    @(posedge core_clk);
    pulse_cycle = cycle;
    #(offset);
    pulse = resets;
    after_pulse = 1'b1;
    bank_reset(width);
    wait_cycles(TRAFFIC_CYCLES);
    check_losses();

    restore((trial_index + 1) % POINTER_COUNT);
    check_losses();

    for (int rule = 0; rule < RULE_COUNT; rule++) begin
      if (trial_failures[rule] > 0) begin
        rule_trials[rule]++;
      end
    end
    reset_window_words[pulse] = window_words(pulse);
    $display("trial %0d: phase %0.0f ps, width %0.0f ps, offset %0.1f ps, %0d cycles after the last restore, lost %0d of %0d in the window, %0d at the restore, first word %0d cycles after the pulse, %s, latency %0d to %0d over %0d words, slip %0s: %s",
             trial_index, phase, width, offset, settled + 1, reset_lost[pulse], reset_window_words[pulse], reset_lost[pulse + 1],
             trial_first_cycle < 0 ? -1 : trial_first_cycle - pulse_cycle, first_report(pulse), trial_latency_min,
             trial_latency_max, trial_words, trial_slip ? "set" : "clear", failure_report());
  endtask

  // run time limit, for a run that stops advancing
  initial begin : watchdog
    #(real'(POWER_UP_CYCLES + 2 * STEADY_CYCLES + TRIAL_LIMIT * (TRAFFIC_CYCLES + SETTLE_CYCLES + 20)) * PERIOD);
    $display("run: time limit reached in trial %0d", trial);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : control
    int value;
    int failures;

    void'($value$plusargs("phase_ps=%f", phase));
    if ($value$plusargs("trials=%d", value)) begin
      trial_count = value;
    end
    if (phase <= 0.0 || phase >= PERIOD || trial_count < 1 || trial_count > TRIAL_LIMIT) begin
      $error("+phase_ps=%0.1f +trials=%0d: the phase must lie inside the period, and 1 to %0d trials run", phase,
             trial_count, TRIAL_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run: phase %0.0f ps, %0d trials, period %0.3f ps, input delay %0.0f ps", phase, trial_count, PERIOD,
             INPUT_DELAY);
    for (int s = 0; s < STAGE_TRIALS; s++) begin
      reference_min[s] = 1000000;
      reference_max[s] = -1;
    end
    clocks_run = 1'b1;

    // power-up: the core reset as the top's pipeline drives it, the bank reset at its own time
    wait_cycles(POWER_UP_CYCLES);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
    wait_cycles(4);
    #(RESTORE_OFFSET);
    release_bank_reset(0.0);
    wait_cycles(4);
    monitor_on = 1'b1;
    stage = STAGE_POWER_UP;
    wait_cycles(STEADY_CYCLES);

    // the same after a long bank reset
    @(posedge core_clk);
    #(RESTORE_OFFSET);
    stage = STAGE_LONG_RESET;
    bank_reset(RESTORE_BANK_CYCLES * PERIOD);
    wait_cycles(STEADY_CYCLES);
    reference = reference_min[STAGE_POWER_UP];
    trial = -1;
    check(RULE_LATENCY, reference_min[STAGE_POWER_UP] >= 0
          && reference_min[STAGE_POWER_UP] == reference_max[STAGE_POWER_UP]
          && reference_min[STAGE_LONG_RESET] == reference_max[STAGE_LONG_RESET]
          && reference_min[STAGE_LONG_RESET] == reference,
          $sformatf("latency %0d to %0d cycles after power-up, %0d to %0d after a long bank reset",
                    reference_min[STAGE_POWER_UP], reference_max[STAGE_POWER_UP], reference_min[STAGE_LONG_RESET],
                    reference_max[STAGE_LONG_RESET]));
    $display("reference: phase %0.0f ps, latency %0d to %0d cycles after power-up, %0d to %0d after a long bank reset",
             phase, reference_min[STAGE_POWER_UP], reference_max[STAGE_POWER_UP], reference_min[STAGE_LONG_RESET],
             reference_max[STAGE_LONG_RESET]);
    if (reference < 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    scanned = first_index;
    check_losses();
    stage = STAGE_TRIALS;

    for (int t = 0; t < trial_count; t++) begin
      run_trial(t);
    end
    trial = -1;
    check(RULE_FIRST, first_checked == resets, $sformatf("the first words of %0d of %0d resets were never due",
                                                         resets - first_checked, resets));

    failures = 0;
    for (int rule = 0; rule < RULE_COUNT; rule++) begin
      $display("RULE %s checks %0d failures %0d trials %0d", rule_name[rule], rule_checks[rule], rule_failures[rule],
               rule_trials[rule]);
      failures += rule_failures[rule];
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
