// every delay follows the period, so none is a constant
// verilator lint_off ZERODLY
module cpnc_gate_release_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpnc_tb_pkg::*;

  localparam int BANK_COUNT = 4;
  localparam int GATE_COUNT = 5;
  localparam int STREAM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int SEGMENT_DEPTH = 16;
  localparam int PARAMETER_COUNT = 9;
  localparam int PLAIN_TRIALS = 16;
  localparam int PAUSE_TRIALS = 9;
  localparam int THIRDS_TRIALS = 3;
  localparam int TRIAL_LIMIT = PLAIN_TRIALS + PAUSE_TRIALS + THIRDS_TRIALS;
  localparam int MESSAGE_LIMIT = 8;
  localparam string CASE_NAME = "resets";

  // a trial plays the case's first two segments and stops each bank at its third training word
  localparam int SEGMENTS_PLAYED = 2;

  // cycles from the traffic's start to the release of the core reset
  localparam int LEADS [4] = '{14, 40, 85, 140};
  localparam int RESET_CYCLES = 10;

  // pauses of the gap trials: the launch cycle of the first invalid word from the release,
  // and the number of invalid words; a pause launched from r(k) keeps act low from r(k + 4)
  // to r(k + words + 2), so the first four put act low in r3 alone
  localparam int PAUSE_FROM [PAUSE_TRIALS] = '{-1, -1, -1, -1, -2, -1, -3, -2, 0};
  localparam int PAUSE_WORDS [PAUSE_TRIALS] = '{2, 2, 2, 2, 3, 3, 4, 2, 2};

  // gaps stop this many lines before a bank's first training word, because the case's
  // expected words hold for segments without gaps and take the entry before the training
  // word from the stream
  localparam int GAP_MARGIN = 8;

  // cycles after the release in which the gap rule compares the reports with the plan
  localparam int GAP_WINDOW = 8;

  // the core reset reaches the flops through synchronous stages, so the output is
  // judged from the seventh edge after the fall, as in the top testbench
  localparam int RESET_GRACE = 6;

  // the specification's bound for the latest bank, whose alignment delay is 0
  localparam int LATENCY_LIMIT = 24;

  localparam int POLL_CYCLES = 300;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int DRAIN_CYCLES = 200;
  localparam int DARK_CYCLES = 160;
  localparam logic [31:0] STATUS_ACTIVITY_MASK = 32'h0003_E000;

  // ports
  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 bank_clk [BANK_COUNT] = '{default: 1'b0};
  logic                 bank_rst_n [BANK_COUNT] = '{default: 1'b0};
  logic [63:0]          adc_data [BANK_COUNT] = '{default: '0};
  logic                 adc_valid [BANK_COUNT] = '{default: 1'b0};
  logic [255:0]         eq_data;
  logic                 eq_valid;
  logic [31:0]          cfg_in_data = '0;
  logic                 cfg_in_valid = 1'b0;
  logic                 cfg_in_ready;
  logic [31:0]          cfg_out_data;
  logic                 cfg_out_valid;
  logic [19:0]          scan_out;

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
    .cfg_out_ready (1'b1),
    .scan_en       (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // root gate outputs; the netlists keep the gate cells under escaped hierarchical names
  logic gate_clk [GATE_COUNT];
  string gate_name [GATE_COUNT] = '{"bank0", "bank1", "bank2", "bank3", "top"};

`ifdef GATE_NETLIST
  assign gate_clk[0] = dut.\u_clock_root.u_gate_bank0.u_icg .GCLK;
  assign gate_clk[1] = dut.\u_clock_root.u_gate_bank1.u_icg .GCLK;
  assign gate_clk[2] = dut.\u_clock_root.u_gate_bank2.u_icg .GCLK;
  assign gate_clk[3] = dut.\u_clock_root.u_gate_bank3.u_icg .GCLK;
  assign gate_clk[4] = dut.\u_clock_root.u_gate_top.u_icg .GCLK;
`else
  assign gate_clk[0] = dut.u_clock_root.u_gate_bank0.u_icg.GCLK;
  assign gate_clk[1] = dut.u_clock_root.u_gate_bank1.u_icg.GCLK;
  assign gate_clk[2] = dut.u_clock_root.u_gate_bank2.u_icg.GCLK;
  assign gate_clk[3] = dut.u_clock_root.u_gate_bank3.u_icg.GCLK;
  assign gate_clk[4] = dut.u_clock_root.u_gate_top.u_icg.GCLK;
`endif

  // run settings
  real period = 0.8889;
  real phase [BANK_COUNT] = '{0.0, 0.310, 0.555, 0.777};
  real drive_delay = 0.1;
  int trial_count = TRIAL_LIMIT;
  int seed = 1;
  bit setup_done = 1'b0;

  // rules and their failures
  typedef enum int {
    RULE_EDGE,
    RULE_WORD,
    RULE_VALID,
    RULE_COMPLETE,
    RULE_LATENCY,
    RULE_STATUS,
    RULE_KNOWN,
    RULE_GAP,
    RULE_COUNT
  } rule_t;

  string rule_name [RULE_COUNT] = '{"edge", "word", "valid", "complete", "latency", "status", "known",
                                  "gap"};
  int rule_checks [RULE_COUNT] = '{default: 0};
  int rule_failures [RULE_COUNT] = '{default: 0};
  int trial_failures [RULE_COUNT] = '{default: 0};

  // cycle c runs from rising edge c to rising edge c + 1
  longint cycle = 0;
  real edge_time = 0.0;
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

  // case data
  logic [32:0] parameter_memory [PARAMETER_COUNT + 1];
  logic [67:0] stream_memory [BANK_COUNT * STREAM_DEPTH];
  logic [256:0] expect_memory [EXPECT_DEPTH];
  logic [32:0] segment_memory [SEGMENT_DEPTH + 1];
  int stream_lines = 0;
  int expect_count = 0;
  int segment_count = 0;
  int segment_start [SEGMENT_DEPTH];
  int training_line [BANK_COUNT][SEGMENT_DEPTH];
  int training_count [BANK_COUNT] = '{default: 0};
  int word_count = 0;

  // playback
  typedef enum int {
    GAP_NONE,
    GAP_PAUSE,
    GAP_THIRDS
  } gap_t;

  bit stream_run = 1'b0;
  gap_t gap_kind = GAP_NONE;
  longint gap_origin = 0;
  int gap_from = 0;
  int gap_words = 0;
  int gap_phase = 0;
  int line_index [BANK_COUNT] = '{default: 0};
  int stream_end [BANK_COUNT] = '{default: 0};
  real launch_time [BANK_COUNT][SEGMENTS_PLAYED];
  longint launch_cycle [BANK_COUNT][SEGMENTS_PLAYED];

  // clocks
  initial begin : core_clock_generator
    wait (setup_done);
    forever begin
      #(real'(cycle + 1) * period - $realtime);
      cycle++;
      edge_time = $realtime;
      core_clk = 1'b1;
      #(real'(cycle) * period + period / 2.0 - $realtime);
      core_clk = 1'b0;
    end
  end

  for (genvar b = 0; b < BANK_COUNT; b++) begin : bank

    // the next rising edge lies on the bank's phase, at least half a period after the
    // falling edge, so that a phase changed between trials gives no short pulse
    initial begin : clock_generator
      real rise;
      wait (setup_done);
      rise = period + phase[b];
      forever begin
        #(rise - $realtime);
        bank_clk[b] = 1'b1;
        #(period / 2.0);
        bank_clk[b] = 1'b0;
        rise = $ceil(($realtime + period / 2.0 - 0.002 - phase[b]) / period) * period + phase[b];
      end
    end

    // adc words change shortly after the bank clock
    initial begin : adc_driver
      logic [31:0] noise;
      logic [67:0] line;
      real launch;
      longint launch_core_cycle;
      wait (setup_done);
      noise = seed_state(seed, 10 + b);
      forever begin
        @(posedge bank_clk[b]);
        launch = $realtime;
        launch_core_cycle = cycle;
        #(drive_delay);
        if (stream_run && line_index[b] < stream_end[b]) begin
          line = stream_memory[b * STREAM_DEPTH + line_index[b]];
          adc_valid[b] = line[64] && !gap_word(b, launch_core_cycle);
          adc_data[b] = line[63:0];
          for (int s = 0; s < SEGMENTS_PLAYED; s++) begin
            if (line_index[b] == training_line[b][s]) begin
              launch_time[b][s] = launch;
              launch_cycle[b][s] = cycle;
            end
          end
          line_index[b]++;
        end else begin
          adc_valid[b] = 1'b0;
          adc_data[b] = {next_random(noise), next_random(noise)};
        end
      end
    end

  end

  // whether the word that bank b launches at its edge in core cycle launch_core_cycle is
  // dropped for a gap; cycles count from the planned release, and in a third's pattern the
  // valid words leave where since mod 3 is gap_phase
  function automatic bit gap_word(int b, longint launch_core_cycle);
    longint since;
    if (gap_kind == GAP_NONE || line_index[b] >= training_line[b][0] - GAP_MARGIN) begin
      return 1'b0;
    end
    since = launch_core_cycle - gap_origin;
    if (gap_kind == GAP_PAUSE) begin
      return since >= gap_from && since < gap_from + gap_words;
    end
    return ((since % 3) + 3) % 3 != gap_phase;
  endfunction

  function automatic bit streams_finished();
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (line_index[b] < stream_end[b]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // case files
  function automatic bit file_present(string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0) begin
      $error("cannot read %s", name);
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit load_case();
    string directory;
    directory = {"tests/cases/", CASE_NAME, "/"};
    if (!file_present({directory, "params.hex"}) || !file_present({directory, "expect.hex"}) ||
        !file_present({directory, "segments.hex"})) begin
      return 1'b0;
    end
    foreach (parameter_memory[i]) begin
      parameter_memory[i] = '1;
    end
    $readmemh({directory, "params.hex"}, parameter_memory);
    if (parameter_memory[PARAMETER_COUNT - 1][32] || !parameter_memory[PARAMETER_COUNT][32]) begin
      $error("%sparams.hex does not have %0d lines", directory, PARAMETER_COUNT);
      return 1'b0;
    end
    stream_lines = int'(parameter_memory[0][31:0]);
    segment_count = int'(parameter_memory[7][31:0]);
    expect_count = int'(parameter_memory[8][31:0]);
    if (int'(parameter_memory[6][31:0]) != cpnc_pkg::TAPS) begin
      $error("case %s was made for TAPS = %0d, the design has %0d", CASE_NAME, parameter_memory[6][31:0],
             cpnc_pkg::TAPS);
      return 1'b0;
    end
    if (int'(parameter_memory[5][31:0]) != 6) begin
      $error("case %s needs WINDOW %0d, the bench leaves it at its reset value 6", CASE_NAME, parameter_memory[5][31:0]);
      return 1'b0;
    end
    if (stream_lines >= STREAM_DEPTH || expect_count >= EXPECT_DEPTH || segment_count <= SEGMENTS_PLAYED ||
        segment_count > SEGMENT_DEPTH) begin
      $error("case %s does not fit the bench", CASE_NAME);
      return 1'b0;
    end

    foreach (stream_memory[i]) begin
      stream_memory[i] = '1;
    end
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (!file_present($sformatf("%sbank%0d.hex", directory, b))) begin
        return 1'b0;
      end
      $readmemh($sformatf("%sbank%0d.hex", directory, b), stream_memory, b * STREAM_DEPTH);
      if (stream_memory[b * STREAM_DEPTH + stream_lines - 1][67:65] != 3'b000 ||
          stream_memory[b * STREAM_DEPTH + stream_lines][67:65] != 3'b111) begin
        $error("bank%0d.hex of case %s does not have %0d lines", b, CASE_NAME, stream_lines);
        return 1'b0;
      end
      training_count[b] = 0;
      for (int i = 0; i < stream_lines; i++) begin
        if (stream_memory[b * STREAM_DEPTH + i][64:0] == {1'b1, TRAINING_WORD} && training_count[b] < SEGMENT_DEPTH) begin
          training_line[b][training_count[b]] = i;
          training_count[b]++;
        end
      end
      if (training_count[b] <= SEGMENTS_PLAYED) begin
        $error("bank%0d.hex of case %s has %0d training words", b, CASE_NAME, training_count[b]);
        return 1'b0;
      end
      // the reset must end well before the first training word
      if (training_line[b][0] < LEADS[3] + 40) begin
        $error("bank%0d.hex of case %s trains at line %0d, too soon after the reset", b, CASE_NAME, training_line[b][0]);
        return 1'b0;
      end
      stream_end[b] = training_line[b][SEGMENTS_PLAYED];
      for (int i = training_line[b][0]; i < stream_end[b]; i++) begin
        if (!stream_memory[b * STREAM_DEPTH + i][64]) begin
          $error("bank%0d.hex of case %s has an invalid word at line %0d", b, CASE_NAME, i);
          return 1'b0;
        end
      end
    end

    foreach (expect_memory[i]) begin
      expect_memory[i] = '1;
    end
    $readmemh({directory, "expect.hex"}, expect_memory);
    if (expect_memory[expect_count - 1][256] || !expect_memory[expect_count][256]) begin
      $error("expect.hex of case %s does not have %0d lines", CASE_NAME, expect_count);
      return 1'b0;
    end
    foreach (segment_memory[i]) begin
      segment_memory[i] = '1;
    end
    $readmemh({directory, "segments.hex"}, segment_memory);
    for (int s = 0; s < segment_count; s++) begin
      if (segment_memory[s][32]) begin
        $error("segments.hex of case %s has fewer than %0d lines", CASE_NAME, segment_count);
        return 1'b0;
      end
      segment_start[s] = int'(segment_memory[s][31:0]);
    end
    if (segment_start[0] != 0) begin
      $error("the first segment of case %s starts at word %0d", CASE_NAME, segment_start[0]);
      return 1'b0;
    end
    word_count = segment_start[SEGMENTS_PLAYED];
    return 1'b1;
  endfunction

  // trial plan: each bank clock takes 16 phases, 55 or 56 ps apart, over the first 16
  // trials, in orders that differ between banks; the gap trials take them again
  function automatic int phase_ps(int bank_index, int trial_index);
    if (trial_index >= PLAIN_TRIALS) begin
      return phase_ps(bank_index, (3 * (trial_index - PLAIN_TRIALS) + 1) % PLAIN_TRIALS);
    end
    if (trial_index < 8) begin
      return ((3 * trial_index + 2 * bank_index) % 8) * 111 + 17;
    end
    return ((5 * trial_index + 2 * bank_index + 1) % 8) * 111 + 72;
  endfunction

  function automatic int lead_cycles(int trial_index);
    return LEADS[(trial_index + trial_index / 4) % 4];
  endfunction

  // what each trial saw
  longint fall_cycle = -1;
  longint release_cycle = -1;
  longint traffic_start = -1;
  bit edge_window = 1'b0;
  bit output_window = 1'b0;
  longint gate_edges [GATE_COUNT] = '{default: 0};
  longint gate_seen [GATE_COUNT] = '{default: 0};
  string missing_edges [GATE_COUNT];
  int missing_count [GATE_COUNT];
  int pointer = 0;
  longint first_word_cycle = -1;
  real first_word_time = -1.0;
  real second_word_time = -1.0;
  int latency_first = -1;
  int latency_steady = -1;
  int status_reads = 0;
  logic [3:0] trained_seen = '0;
  bit aligned_seen = 1'b0;
  longint aligned_from = -1;

  // the partitions' activity reports as the clock root takes them
  logic [BANK_COUNT-1:0] act;
  string act_low;

  assign act = {dut.u_bank3.act, dut.u_bank2.act, dut.u_bank1.act, dut.u_bank0.act};

  // whether the plan has every report low in cycle r(since)
  function automatic bit planned_low(longint since);
    if (gap_kind == GAP_PAUSE) begin
      return since >= gap_from + 4 && since <= gap_from + gap_words + 2;
    end
    if (gap_kind == GAP_THIRDS) begin
      return ((since - gap_phase - 2) % 3 + 3) % 3 == 0;
    end
    return 1'b0;
  endfunction

  for (genvar g = 0; g < GATE_COUNT; g++) begin : gate
    always @(posedge gate_clk[g]) begin
      gate_edges[g]++;
    end
  end

  // the last sample of the last word played takes bank 0's next entry, which the trial
  // stops before, so that sample alone goes uncompared
  function automatic logic [255:0] word_mask();
    if (pointer == word_count - 1) begin
      return {8'h00, {248{1'b1}}};
    end
    return '1;
  endfunction

  // one cycle of the checks, at the falling edge of that cycle; the release itself
  // happens at a falling edge, so the cycles after it are those after release_cycle
  function automatic void check_cycle();
    longint since;
    longint delta;
    since = cycle - release_cycle;

    if (edge_window && since >= 1) begin
      for (int g = 0; g < GATE_COUNT; g++) begin
        delta = gate_edges[g] - gate_seen[g];
        gate_seen[g] = gate_edges[g];
        check(RULE_EDGE, delta == 1, $sformatf("gate %s passed %0d edges in cycle r%0d, core_clk one", gate_name[g],
                                               delta, since));
        if (delta == 0) begin
          missing_count[g]++;
          if (missing_count[g] <= 4) begin
            missing_edges[g] = {missing_edges[g], $sformatf(" r%0d", since)};
          end
        end
        check(RULE_KNOWN, gate_clk[g] === 1'b0, $sformatf("gate %s is %b at the falling edge", gate_name[g], gate_clk[g]));
      end
    end

    if (edge_window && since >= 1 && since <= GAP_WINDOW) begin
      if (act === '0) begin
        act_low = {act_low, $sformatf(" r%0d", since)};
      end
      check(RULE_GAP, (act === '0) == planned_low(since), $sformatf("act %b in cycle r%0d, planned %s", act, since,
                                                                   planned_low(since) ? "all low" : "not all low"));
    end

    if (!output_window) begin
      return;
    end
    check(RULE_KNOWN, !$isunknown(eq_valid) && !$isunknown(cfg_in_ready) && !$isunknown(cfg_out_valid),
          $sformatf("eq_valid %b, cfg_in_ready %b, cfg_out_valid %b", eq_valid, cfg_in_ready, cfg_out_valid));

    // in the reset the output is invalid; after it, words follow the case from its first
    // word, one every cycle, until the words played are all out
    if (release_cycle < fall_cycle) begin
      if (cycle > fall_cycle + RESET_GRACE) begin
        check(RULE_VALID, eq_valid === 1'b0, "eq_valid high in the core reset");
      end
      return;
    end
    if (pointer > 0 && pointer < word_count) begin
      check(RULE_VALID, eq_valid === 1'b1, $sformatf("eq_valid low in r%0d, after %0d of the %0d words", since, pointer,
                                                    word_count));
    end else if (pointer >= word_count) begin
      check(RULE_VALID, eq_valid === 1'b0, $sformatf("eq_valid high in r%0d, after all %0d words", since, word_count));
    end
    if (eq_valid !== 1'b1) begin
      return;
    end
    if (pointer >= word_count) begin
      check(RULE_WORD, 1'b0, $sformatf("a valid word beyond the %0d words played", word_count));
      return;
    end
    check(RULE_WORD, (eq_data & word_mask()) === (expect_memory[pointer][255:0] & word_mask()),
          $sformatf("word %0d in r%0d: expected %064h, seen %064h", pointer, since, expect_memory[pointer][255:0], eq_data));
    if (pointer == 0) begin
      first_word_cycle = cycle;
      first_word_time = edge_time;
    end
    if (pointer == segment_start[1]) begin
      second_word_time = edge_time;
    end
    pointer++;
  endfunction

  initial begin : monitor
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      check_cycle();
    end
  end

  // configuration port: requests from a queue, responses always taken
  logic [31:0] request_queue [$];
  logic [31:0] response_words [$];
  longint request_cycle = -1;
  longint response_cycle = -1;
  logic [31:0] port_random = 32'h1;

  initial begin : configuration_port
    bit in_transfer;
    wait (setup_done);
    port_random = seed_state(seed, 1);
    forever begin
      @(negedge core_clk);
      in_transfer = cfg_in_valid && cfg_in_ready === 1'b1;
      if (in_transfer) begin
        request_cycle = cycle;
      end
      if (cfg_out_valid === 1'b1) begin
        if (response_words.size() == 0) begin
          response_cycle = cycle;
        end
        response_words.push_back(cfg_out_data);
      end
      @(posedge core_clk);
      if (in_transfer) begin
        void'(request_queue.pop_front());
      end
      #(drive_delay);
      if (request_queue.size() > 0) begin
        cfg_in_valid = 1'b1;
        cfg_in_data = request_queue[0];
      end else begin
        cfg_in_valid = 1'b0;
        cfg_in_data = next_random(port_random);
      end
    end
  end

  function automatic longint earliest_launch();
    longint earliest;
    earliest = -1;
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (launch_cycle[b][0] >= 0 && (earliest < 0 || launch_cycle[b][0] < earliest)) begin
        earliest = launch_cycle[b][0];
      end
    end
    return earliest;
  endfunction

  // one read of STATUS; the snapshot is taken between the request's last word and the
  // response's first, so the bits are judged against the events around that span: clear
  // before any bank has launched its training word, aligned and trained once the first
  // word is out, and never falling in between
  task automatic read_status();
    logic [31:0] words [$];
    logic [31:0] body [$];
    logic [31:0] value;
    longint limit;
    longint from;
    longint answer;
    longint launch;
    string span;
    words.push_back(header_word(OP_READ, REG_STATUS, 1));
    words.push_back(crc32(words));
    response_words.delete();
    foreach (words[i]) begin
      request_queue.push_back(words[i]);
    end
    limit = cycle + longint'(RESPONSE_TIMEOUT);
    while ((request_queue.size() > 0 || response_words.size() < 3) && cycle < limit) begin
      @(posedge core_clk);
    end
    status_reads++;
    from = request_cycle - release_cycle;
    answer = response_cycle - release_cycle;
    span = $sformatf("read in r%0d to r%0d", from, answer);
    if (request_queue.size() > 0 || response_words.size() != 3) begin
      check(RULE_STATUS, 1'b0, $sformatf("STATUS read with %0d response words after %0d cycles", response_words.size(),
                                         RESPONSE_TIMEOUT));
      request_queue.delete();
      return;
    end
    for (int i = 0; i < 2; i++) begin
      body.push_back(response_words[i]);
    end
    if (response_words[0] !== {MARKER, OP_READ, 6'(REG_STATUS), 8'd1, STATUS_OK} || response_words[2] !== crc32(body)) begin
      check(RULE_STATUS, 1'b0, $sformatf("STATUS response %08h %08h %08h", response_words[0], response_words[1],
                                         response_words[2]));
      return;
    end
    value = response_words[1] & ~STATUS_ACTIVITY_MASK;
    check(RULE_STATUS, value[31:13] == '0 && value[11:8] == 4'h0 && value[3:1] == 3'h0,
          $sformatf("STATUS %08h %s: slip %04b, skew error %b", response_words[1], span, value[11:8], value[12]));
    launch = earliest_launch();
    if (launch < 0 || response_cycle < launch) begin
      check(RULE_STATUS, value[0] == 1'b0 && value[7:4] == 4'h0,
            $sformatf("STATUS %08h %s, before any training word: aligned %b, trained %04b", response_words[1], span,
                      value[0], value[7:4]));
    end else if (first_word_cycle >= 0 && request_cycle > first_word_cycle) begin
      check(RULE_STATUS, value[0] == 1'b1 && value[7:4] == 4'hF,
            $sformatf("STATUS %08h %s, after the first word r%0d: aligned %b, trained %04b", response_words[1], span,
                      first_word_cycle - release_cycle, value[0], value[7:4]));
    end else begin
      check(RULE_STATUS, (value[7:4] & trained_seen) == trained_seen && value[0] >= aligned_seen,
            $sformatf("STATUS %08h %s: aligned %b, trained %04b after aligned %b, trained %04b", response_words[1], span,
                      value[0], value[7:4], aligned_seen, trained_seen));
    end
    trained_seen = value[7:4];
    if (value[0] && !aligned_seen) begin
      aligned_from = answer;
    end
    aligned_seen = value[0];
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic int latency(real launch, real output_edge);
    return int'($ceil((output_edge - launch) / period - 0.001));
  endfunction

  function automatic real latest_launch(int segment);
    real latest;
    latest = -1.0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (launch_time[b][segment] > latest) begin
        latest = launch_time[b][segment];
      end
    end
    return latest;
  endfunction

  function automatic string gate_report();
    string text;
    int total;
    text = "";
    total = 0;
    for (int g = 0; g < GATE_COUNT; g++) begin
      total += missing_count[g];
      if (missing_count[g] > 0) begin
        text = {text, $sformatf(" %s%s%s", gate_name[g], missing_edges[g], missing_count[g] > 4 ?
                                $sformatf(" (%0d in all)", missing_count[g]) : "")};
      end
    end
    if (total == 0) begin
      return "none";
    end
    return text.substr(1, text.len() - 1);
  endfunction

  function automatic string gap_report();
    if (gap_kind == GAP_NONE) begin
      return "none";
    end
    if (gap_kind == GAP_PAUSE) begin
      return $sformatf("%0d invalid words launched from r%0d", gap_words, gap_from);
    end
    return $sformatf("one valid word in three, launched in r%0d mod 3", gap_phase);
  endfunction

  function automatic string failure_report();
    string text;
    text = "";
    for (int rule = 0; rule < RULE_COUNT; rule++) begin
      if (trial_failures[rule] > 0) begin
        text = {text, $sformatf(" %s %0d", rule_name[rule], trial_failures[rule])};
      end
    end
    if (text == "") begin
      return "none";
    end
    return text.substr(1, text.len() - 1);
  endfunction

  task automatic run_trial(int trial_index);
    int lead;
    trial = trial_index;
    lead = lead_cycles(trial_index);
    for (int rule = 0; rule < RULE_COUNT; rule++) begin
      trial_failures[rule] = 0;
    end
    for (int g = 0; g < GATE_COUNT; g++) begin
      missing_edges[g] = "";
      missing_count[g] = 0;
    end
    for (int b = 0; b < BANK_COUNT; b++) begin
      phase[b] = real'(phase_ps(b, trial_index)) / 1000.0;
      for (int s = 0; s < SEGMENTS_PLAYED; s++) begin
        launch_time[b][s] = -1.0;
        launch_cycle[b][s] = -1;
      end
    end
    pointer = 0;
    first_word_cycle = -1;
    first_word_time = -1.0;
    second_word_time = -1.0;
    status_reads = 0;
    trained_seen = '0;
    aligned_seen = 1'b0;
    aligned_from = -1;
    gap_kind = GAP_NONE;
    act_low = "";
    if (trial_index >= PLAIN_TRIALS + PAUSE_TRIALS) begin
      gap_kind = GAP_THIRDS;
      gap_phase = trial_index - PLAIN_TRIALS - PAUSE_TRIALS;
    end else if (trial_index >= PLAIN_TRIALS) begin
      gap_kind = GAP_PAUSE;
      gap_from = PAUSE_FROM[trial_index - PLAIN_TRIALS];
      gap_words = PAUSE_WORDS[trial_index - PLAIN_TRIALS];
    end

    // the bank clocks settle at their new phases on the dark channel
    wait_cycles(20);

    // traffic, then the core reset across it
    @(negedge core_clk);
    traffic_start = cycle;
    gap_origin = traffic_start + longint'(lead);
    for (int b = 0; b < BANK_COUNT; b++) begin
      line_index[b] = 0;
    end
    stream_run = 1'b1;
    wait_cycles(lead - RESET_CYCLES);
    #(0.37 * period);
    core_rst_n = 1'b0;
    fall_cycle = cycle;
    output_window = 1'b1;
    wait_cycles(RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    if (release_cycle != gap_origin) begin
      $error("trial %0d released in cycle %0d, the gaps were planned from %0d", trial_index, release_cycle, gap_origin);
    end
    for (int g = 0; g < GATE_COUNT; g++) begin
      gate_seen[g] = gate_edges[g];
    end
    edge_window = 1'b1;

    // STATUS from the release through the training
    while (!streams_finished() && (first_word_cycle < 0 || cycle < first_word_cycle + POLL_CYCLES)) begin
      read_status();
    end
    while (!streams_finished()) begin
      @(posedge core_clk);
    end
    edge_window = 1'b0;
    stream_run = 1'b0;
    for (int i = 0; i < DRAIN_CYCLES && pointer < word_count; i++) begin
      @(posedge core_clk);
    end
    wait_cycles(4);
    read_status();
    output_window = 1'b0;

    check(RULE_COMPLETE, pointer == word_count, $sformatf("%0d of the %0d words played came out", pointer, word_count));
    latency_first = latest_launch(0) >= 0.0 && first_word_time >= 0.0 ? latency(latest_launch(0), first_word_time) : -1;
    latency_steady = latest_launch(1) >= 0.0 && second_word_time >= 0.0 ? latency(latest_launch(1), second_word_time) : -1;
    check(RULE_LATENCY, latency_first >= 0 && latency_first == latency_steady && latency_first <= LATENCY_LIMIT,
          $sformatf("latency %0d cycles at the training after the release, %0d at the next training word, limit %0d",
                    latency_first, latency_steady, LATENCY_LIMIT));

    $display("trial %0d: phases %0d %0d %0d %0d ps, traffic from %0d cycles before the release, reset %0d cycles, gaps: %s, every act low in:%s; missing gate edges: %s; first word r%0d, latency %0d and %0d steady; %0d of %0d words; %0d STATUS reads, aligned from r%0d; failures: %s",
             trial_index, phase_ps(0, trial_index), phase_ps(1, trial_index), phase_ps(2, trial_index),
             phase_ps(3, trial_index), release_cycle - traffic_start, release_cycle - fall_cycle, gap_report(),
             act_low == "" ? " none" : act_low, gate_report(),
             first_word_cycle < 0 ? -1 : first_word_cycle - release_cycle, latency_first, latency_steady, pointer,
             word_count, status_reads, aligned_from, failure_report());

    // dark until the gates have closed, as on an unlit channel
    wait_cycles(DARK_CYCLES);
  endtask

  initial begin : control
    int value;
    int failures;
    logic [31:0] check_words [$];

    if ($value$plusargs("trials=%d", value)) begin
      trial_count = value;
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    if (trial_count < 1 || trial_count > TRIAL_LIMIT) begin
      $error("+trials=%0d, the bench runs 1 to %0d", trial_count, TRIAL_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
    check_words = {32'h3433_3231, 32'h3837_3635};
    if (crc32(check_words) !== 32'h9AE0_DAAF || !load_case()) begin
      $display("BENCH FAIL");
      $finish;
    end
    $display("run: case %s, %0d trials, period %0.4f ns, %0d words a trial, seed %0d", CASE_NAME, trial_count, period,
             word_count, seed);
    setup_done = 1'b1;

    // power-up
    wait_cycles(20);
    for (int b = 0; b < BANK_COUNT; b++) begin
      @(negedge bank_clk[b]);
      bank_rst_n[b] = 1'b1;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(DARK_CYCLES);

    for (int t = 0; t < trial_count; t++) begin
      run_trial(t);
    end

    failures = 0;
    for (int rule = 0; rule < RULE_COUNT; rule++) begin
      $display("RULE %s checks %0d failures %0d", rule_name[rule], rule_checks[rule], rule_failures[rule]);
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
