// every delay follows +period_ns, so none is a constant
// verilator lint_off ZERODLY
module cpnc_reset_word_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpnc_tb_pkg::*;

  typedef logic [31:0] word_queue_t [$];

  localparam int BANK_COUNT = 4;
  localparam int WINDOW_RESET = 6;
  localparam int WINDOW_WRITTEN = 8;
  localparam int HOLD_CYCLES = 12;
  localparam int IDLE_TIMEOUT = 400;
  localparam int MESSAGE_LIMIT = 8;
  localparam int PHASE_COUNT = 5;
  localparam int FIRST_OFFERS [5] = '{0, 1, 4, 5, 6};

  // reset pipeline of the configuration unit, in core_clk cycles after the
  // cycle in which core_rst_n falls or rises
  localparam int RESET_ASSERTED = 2;
  localparam int RESET_CLEARS = 3;
  localparam int RESET_RELEASED = 3;
  localparam int FIRST_READY = 5;

  // ports
  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 bank_clk [BANK_COUNT] = '{default: 1'b0};
  logic                 bank_rst_n [BANK_COUNT] = '{default: 1'b0};
  logic [255:0]         eq_data;
  logic                 eq_valid;
  logic [31:0]          cfg_in_data = '0;
  logic                 cfg_in_valid = 1'b0;
  logic                 cfg_in_ready;
  logic [31:0]          cfg_out_data;
  logic                 cfg_out_valid;
  logic                 cfg_out_ready = 1'b1;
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
    .adc_data0     (64'h0),
    .adc_data1     (64'h0),
    .adc_data2     (64'h0),
    .adc_data3     (64'h0),
    .adc_valid0    (1'b0),
    .adc_valid1    (1'b0),
    .adc_valid2    (1'b0),
    .adc_valid3    (1'b0),
    .eq_data       (eq_data),
    .eq_valid      (eq_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // run settings
  real period = 0.8889;
  real bank_phase [BANK_COUNT] = '{0.0, 0.310, 0.555, 0.777};
  real drive_delay = 0.1;
  real edge_phase [PHASE_COUNT] = '{0.02, 0.30, 0.50, 0.71, 0.98};
  bit model_kept = 1'b0;
  bit verbose = 1'b0;
  int seed = 1;
  bit setup_done = 1'b0;

  // rules and their failures
  typedef enum int {
    RULE_PIPELINE,
    RULE_READY_IN_RESET,
    RULE_READY,
    RULE_OUT_VALID,
    RULE_RESPONSE,
    RULE_RELEASE_WORD,
    RULE_KNOWN,
    RULE_IDLE,
    RULE_COUNT
  } rule_t;

  string rule_name [RULE_COUNT] = '{"pipeline", "ready_in_reset", "ready", "out_valid", "response", "release_word",
                                    "known", "idle"};
  int rule_checks [RULE_COUNT] = '{default: 0};
  int rule_failures [RULE_COUNT] = '{default: 0};

  // cycle c runs from rising edge c to rising edge c + 1
  longint cycle = 0;
  longint fall_cycle = -100;
  longint rise_cycle = -200;
  longint planned_fall = -100;
  string trial_name = "power-up";

  function automatic void check(rule_t rule, bit good, string message);
    rule_checks[rule]++;
    if (good) begin
      return;
    end
    rule_failures[rule]++;
    if (rule_failures[rule] <= MESSAGE_LIMIT) begin
      $error("cycle %0d, %s: %s: %s", cycle, trial_name, rule_name[rule], message);
    end
  endfunction

  // clocks
  initial begin : core_clock_generator
    wait (setup_done);
    forever begin
      #(real'(cycle + 1) * period - $realtime);
      cycle++;
      core_clk = 1'b1;
      #(real'(cycle) * period + period / 2.0 - $realtime);
      core_clk = 1'b0;
    end
  end

  // the banks stay dark, but their clocks run as in the chip
  for (genvar b = 0; b < BANK_COUNT; b++) begin : bank
    initial begin : clock_generator
      longint edge_count;
      edge_count = 0;
      wait (setup_done);
      forever begin
        edge_count++;
        #(real'(edge_count) * period + bank_phase[b] - $realtime);
        bank_clk[b] = 1'b1;
        #(period / 2.0);
        bank_clk[b] = 1'b0;
      end
    end
  end

  // core reset, in relation to the unit's reset pipeline
  function automatic bit released();
    return rise_cycle >= fall_cycle;
  endfunction

  function automatic bit unit_reset_asserted(longint c);
    return c >= fall_cycle + RESET_ASSERTED && (!released() || c <= rise_cycle + RESET_RELEASED);
  endfunction

  function automatic bit unit_cleared(longint c);
    return c >= fall_cycle + RESET_CLEARS && (!released() || c <= rise_cycle + FIRST_READY - 1);
  endfunction

  // registers as a dark channel leaves them
  logic [31:0] shadow [REGISTER_COUNT];

  function automatic void reset_shadow();
    foreach (shadow[i]) begin
      shadow[i] = '0;
    end
    shadow[REG_ID] = ID_VALUE;
    shadow[REG_CONTROL] = 32'h3;
    shadow[REG_WINDOW] = 32'(WINDOW_RESET);
  endfunction

  function automatic bit writable(int register);
    return register == REG_CONTROL || register == REG_WINDOW || (register >= REG_DELAY && register < REG_MEASURED);
  endfunction

  function automatic bit value_good(int register, logic [31:0] value);
    if (register == REG_WINDOW) begin
      return value >= 6 && value <= 10;
    end
    if (register >= REG_DELAY && register < REG_MEASURED) begin
      return value <= 63;
    end
    return 1'b1;
  endfunction

  // port model of the configuration unit, as the interface document gives it:
  // the parser takes a word in the cycle after the port accepts it, a word that
  // it refuses waits in the input buffer, and the response passes through a
  // two-word output buffer
  bit model_ready = 1'b0;
  bit word_arriving = 1'b0;
  logic [31:0] arriving_word = '0;
  bit word_waiting = 1'b0;
  logic [31:0] waiting_word = '0;
  logic [31:0] packet_words [$];
  longint handover_from = 0;
  int handover_left = 0;
  int buffered_words = 0;
  logic [31:0] owed_words [$];
  int owed_lengths [$];
  int head_delivered = 0;

  // what each trial saw
  int responses_complete = 0;
  int responses_cut = 0;
  int cut_words = 0;
  int responses_lost = 0;
  string accepted_cycles = "";

  function automatic void owe_response(logic [31:0] words [$]);
    foreach (words[i]) begin
      owed_words.push_back(words[i]);
    end
    owed_lengths.push_back(words.size());
    handover_from = cycle + 2;
    handover_left = words.size();
  endfunction

  // checks in the parser's order, and the response that they give
  function automatic void answer_packet(logic [31:0] words [$]);
    logic [31:0] covered [$];
    logic [31:0] response [$];
    logic [1:0] op;
    int address;
    int length;
    logic [7:0] status;
    bit read_only;
    bit bad_value;
    op = words[0][23:22];
    address = int'(words[0][21:16]);
    length = int'(words[0][15:8]);
    for (int i = 0; i < words.size() - 1; i++) begin
      covered.push_back(words[i]);
    end
    read_only = 1'b0;
    bad_value = 1'b0;
    if (op == OP_WRITE) begin
      for (int i = 0; i < length && address + i < REGISTER_COUNT; i++) begin
        read_only |= !writable(address + i);
        bad_value |= !value_good(address + i, words[1 + i]);
      end
    end
    if (crc32(covered) !== words[words.size() - 1]) begin
      status = STATUS_BAD_CRC;
    end else if (op != OP_READ && op != OP_WRITE) begin
      status = STATUS_BAD_OP;
    end else if (address + length > REGISTER_COUNT) begin
      status = STATUS_BAD_ADDRESS;
    end else if (read_only) begin
      status = STATUS_READ_ONLY;
    end else if (bad_value) begin
      status = STATUS_BAD_VALUE;
    end else begin
      status = STATUS_OK;
    end

    response.push_back({MARKER, op, 6'(address), status == STATUS_OK && op == OP_READ ? 8'(length) : 8'd0, status});
    if (status == STATUS_OK && op == OP_READ) begin
      for (int i = 0; i < length; i++) begin
        response.push_back(shadow[address + i]);
      end
    end
    if (status == STATUS_OK && op == OP_WRITE) begin
      for (int i = 0; i < length; i++) begin
        shadow[address + i] = words[1 + i] & (address + i == REG_CONTROL ? 32'h3 : 32'h3F);
      end
    end
    response.push_back(crc32(response));
    owe_response(response);
  endfunction

  // the parser's framing of the words that it takes; returns 1 at a packet's end
  function automatic bit parser_take(logic [31:0] word);
    int length;
    logic [31:0] response [$];
    if (packet_words.size() == 0) begin
      if (!good_header(word)) begin
        return 1'b0;
      end
      length = int'(word[15:8]);
      if (length == 0 || length > REGISTER_COUNT) begin
        response.push_back({MARKER, word[23:16], 8'd0, STATUS_BAD_LENGTH});
        response.push_back(crc32(response));
        owe_response(response);
        return 1'b1;
      end
      packet_words.push_back(word);
      return 1'b0;
    end
    packet_words.push_back(word);
    length = packet_words[0][23:22] == OP_WRITE ? int'(packet_words[0][15:8]) : 0;
    if (packet_words.size() == length + 2) begin
      answer_packet(packet_words);
      packet_words.delete();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // the reset clears the unit: words on their way in, the packet, the response
  function automatic void clear_model();
    if (owed_lengths.size() > 0) begin
      if (head_delivered > 0) begin
        responses_cut++;
        cut_words += head_delivered;
      end
      responses_lost += owed_lengths.size() - (head_delivered > 0 ? 1 : 0);
    end
    if (!model_kept) begin
      word_arriving = 1'b0;
      word_waiting = 1'b0;
      packet_words.delete();
    end
    handover_left = 0;
    buffered_words = 0;
    owed_words.delete();
    owed_lengths.delete();
    head_delivered = 0;
    reset_shadow();
  endfunction

  // one cycle of the model, judged at the falling edge of that cycle
  function automatic void model_cycle(bit in_transfer, bit out_transfer);
    bit head;
    logic [31:0] head_word;
    bit ready_next;
    bit handed;
    logic [31:0] expected;

    if (unit_cleared(cycle)) begin
      clear_model();
      model_ready = 1'b0;
    end else if (released() && cycle == rise_cycle + FIRST_READY) begin
      model_ready = 1'b1;
    end

    check(RULE_KNOWN, !$isunknown(cfg_in_ready) && !$isunknown(cfg_out_valid) && !$isunknown(eq_valid),
          $sformatf("cfg_in_ready %b, cfg_out_valid %b, eq_valid %b", cfg_in_ready, cfg_out_valid, eq_valid));
    // the one look inside: the unit's own reset, against the cycles that the rule counts
    check(RULE_PIPELINE, dut.rst_n === !unit_reset_asserted(cycle),
          $sformatf("the configuration unit's reset input is %b in cycle %0d after core_rst_n %s", dut.rst_n,
                    cycle - (released() ? rise_cycle : fall_cycle), released() ? "rose" : "fell"));
    if (unit_reset_asserted(cycle)) begin
      check(RULE_READY_IN_RESET, cfg_in_ready === 1'b0,
            $sformatf("cfg_in_ready high in cycle %0d after core_rst_n fell, while the configuration unit is in reset%s",
                      cycle - fall_cycle, in_transfer ? $sformatf(", and word %08h is accepted", cfg_in_data) : ""));
    end else begin
      check(RULE_READY, cfg_in_ready === model_ready,
            $sformatf("cfg_in_ready is %b, expected %b", cfg_in_ready, model_ready));
    end
    check(RULE_OUT_VALID, cfg_out_valid === (buffered_words > 0),
          $sformatf("cfg_out_valid is %b with %0d response words buffered", cfg_out_valid, buffered_words));

    if (out_transfer) begin
      if (owed_words.size() == 0) begin
        check(RULE_RESPONSE, 1'b0, $sformatf("response word %08h with no response owed", cfg_out_data));
      end else begin
        expected = owed_words.pop_front();
        check(RULE_RESPONSE, cfg_out_data === expected,
              $sformatf("response word %08h, expected %08h", cfg_out_data, expected));
        head_delivered++;
        if (head_delivered == owed_lengths[0]) begin
          void'(owed_lengths.pop_front());
          head_delivered = 0;
          responses_complete++;
        end
      end
    end
    if (in_transfer) begin
      if (rise_cycle > planned_fall) begin
        accepted_cycles = {accepted_cycles, $sformatf(" r%0d", cycle - rise_cycle)};
      end else begin
        accepted_cycles = {accepted_cycles, $sformatf(" %0d", cycle - planned_fall)};
      end
    end

    if (unit_cleared(cycle)) begin
      return;
    end

    // the parser takes the waiting word first, then the word accepted in the last cycle
    ready_next = model_ready;
    head = word_waiting || word_arriving;
    head_word = word_waiting ? waiting_word : arriving_word;
    if (head && model_ready && parser_take(head_word)) begin
      ready_next = 1'b0;
    end
    word_waiting = head && !model_ready;
    waiting_word = head_word;
    word_arriving = in_transfer;
    arriving_word = cfg_in_data;

    // the parser hands the response over a word a cycle while the buffer has room
    handed = handover_left > 0 && cycle >= handover_from && buffered_words < 2;
    if (handed) begin
      handover_left--;
      if (handover_left == 0) begin
        ready_next = 1'b1;
      end
    end
    buffered_words += int'(handed) - int'(out_transfer);
    model_ready = ready_next;
  endfunction

  // request words, each offered from its cycle on and held until it is taken
  logic [31:0] transmit_words [$];
  longint transmit_from [$];
  longint accepted [$];
  logic [31:0] in_random = 32'h1;

  initial begin : core_port
    bit in_transfer;
    bit out_transfer;
    wait (setup_done);
    in_random = seed_state(seed, 1);
    forever begin
      @(negedge core_clk);
      in_transfer = cfg_in_valid && cfg_in_ready === 1'b1;
      out_transfer = cfg_out_valid === 1'b1 && cfg_out_ready;
      if (cycle >= 8) begin
        model_cycle(in_transfer, out_transfer);
      end
      if (verbose) begin
        $display("cycle %0d: core_rst_n %b ready %b valid %b data %08h out_valid %b out_data %08h model_ready %b",
                 cycle, core_rst_n, cfg_in_ready, cfg_in_valid, cfg_in_data, cfg_out_valid, cfg_out_data, model_ready);
      end
      if (in_transfer) begin
        accepted.push_back(cycle);
      end
      @(posedge core_clk);
      if (in_transfer) begin
        void'(transmit_words.pop_front());
        void'(transmit_from.pop_front());
      end
      #(drive_delay);
      if (transmit_words.size() > 0 && transmit_from[0] <= cycle) begin
        cfg_in_valid = 1'b1;
        cfg_in_data = transmit_words[0];
      end else begin
        cfg_in_valid = 1'b0;
        cfg_in_data = next_random(in_random);
      end
    end
  end

  // words from 'first' to 'last' of a packet, offered from cycle 'from' on
  function automatic void offer(logic [31:0] words [$], int first, int last, longint from);
    for (int i = first; i <= last; i++) begin
      transmit_words.push_back(words[i]);
      transmit_from.push_back(from);
    end
  endfunction

  function automatic word_queue_t packet(logic [1:0] op, int address, int length, logic [31:0] payload [$]);
    logic [31:0] words [$];
    words.push_back(header_word(op, address, length));
    foreach (payload[i]) begin
      words.push_back(payload[i]);
    end
    words.push_back(crc32(words));
    return words;
  endfunction

  task automatic wait_until(longint target, real fraction);
    while (cycle < target) begin
      @(posedge core_clk);
    end
    #(fraction * period);
  endtask

  function automatic bit model_idle();
    return transmit_words.size() == 0 && owed_lengths.size() == 0 && buffered_words == 0 && handover_left == 0
      && !word_arriving && !word_waiting && packet_words.size() == 0 && model_ready && !unit_cleared(cycle);
  endfunction

  task automatic wait_idle();
    longint limit;
    limit = cycle + IDLE_TIMEOUT;
    while (!model_idle() && cycle < limit) begin
      @(posedge core_clk);
    end
    check(RULE_IDLE, model_idle(), "the configuration streams did not settle");
    repeat (4) @(posedge core_clk);
  endtask

  // after every trial the registers must read as the reset left them
  task automatic read_back();
    logic [31:0] none [$];
    logic [31:0] words [$];
    trial_name = {"read-back after ", trial_name};
    words = packet(OP_READ, REG_CONTROL, 2, none);
    offer(words, 0, words.size() - 1, cycle + 1);
    wait_idle();
  endtask

  function automatic void start_trial(string name);
    trial_name = name;
    responses_complete = 0;
    responses_cut = 0;
    cut_words = 0;
    responses_lost = 0;
    accepted_cycles = "";
    accepted.delete();
  endfunction

  function automatic void report_trial();
    $display("trial %s: accepted in cycles%s; responses %0d whole, %0d cut after %0d words, %0d lost",
             trial_name, accepted_cycles == "" ? " (none)" : accepted_cycles,
             responses_complete, responses_cut, cut_words, responses_lost);
  endfunction

  // A packet whose word 'position' is offered first in cycle 'offset' after
  // the assertion cycle, the words before it one cycle apart. The reset falls
  // at 'fall_fraction' of its cycle and rises 'hold' cycles later at
  // 'rise_fraction', or in the same cycle for a hold of 0.
  task automatic assertion_trial(string kind, logic [31:0] words [$], int position, int offset,
                                 real fall_fraction, real rise_fraction, int hold);
    longint assertion;
    wait_idle();
    assertion = cycle + 8;
    planned_fall = assertion;
    start_trial($sformatf("%s word %0d in cycle %0d, fall at %0.2f, %s", kind, position, offset, fall_fraction,
                          hold == 0 ? "released in the same cycle" : $sformatf("rise at %0.2f", rise_fraction)));
    offer(words, 0, words.size() - 1, assertion + offset - position);
    wait_until(assertion, fall_fraction);
    core_rst_n = 1'b0;
    fall_cycle = assertion;
    if (hold == 0) begin
      #((rise_fraction - fall_fraction) * period);
    end else begin
      wait_until(assertion + hold, rise_fraction);
    end
    core_rst_n = 1'b1;
    rise_cycle = cycle;
    wait_idle();
    report_trial();
    read_back();
  endtask

  // A packet whose words before 'position' are offered in the assertion
  // cycle, and whose word 'position' is offered first in cycle 'offset' after
  // the release cycle. It must be accepted in the first cycle in which
  // cfg_in_ready is high, or in its own cycle if that comes later.
  task automatic release_trial(string kind, logic [31:0] words [$], int position, int offset, real rise_fraction);
    longint assertion;
    longint first_offer;
    longint expected;
    wait_idle();
    assertion = cycle + 4;
    planned_fall = assertion;
    start_trial($sformatf("%s word %0d in cycle %0d after the release, rise at %0.2f", kind, position, offset,
                          rise_fraction));
    if (position > 0) begin
      offer(words, 0, position - 1, assertion);
    end
    wait_until(assertion, 0.37);
    core_rst_n = 1'b0;
    fall_cycle = assertion;
    wait_until(assertion + HOLD_CYCLES, rise_fraction);
    core_rst_n = 1'b1;
    rise_cycle = cycle;
    first_offer = rise_cycle + offset;
    expected = first_offer > rise_cycle + FIRST_READY ? first_offer : rise_cycle + FIRST_READY;
    offer(words, position, words.size() - 1, first_offer);
    wait_idle();
    check(RULE_RELEASE_WORD, accepted.size() > position && accepted[position] == expected,
          $sformatf("the word offered in cycle %0d after the release was accepted in cycle %0d", offset,
                    accepted.size() > position ? accepted[position] - rise_cycle : -1));
    report_trial();
    read_back();
  endtask

  initial begin : control
    logic [31:0] none [$];
    logic [31:0] read_id [$];
    logic [31:0] write_window [$];
    logic [31:0] write_header [$];
    logic [31:0] payload [$];
    real period_value;
    int failures;

    if ($value$plusargs("period_ns=%f", period_value)) begin
      period = period_value;
    end
    void'($value$plusargs("seed=%d", seed));
    model_kept = $test$plusargs("model_kept");
    verbose = $test$plusargs("verbose");
    $display("reset word run: period %0.4f ns, seed %0d%s", period, seed,
             model_kept ? ", model keeping the words of the reset's first cycles" : "");
    setup_done = 1'b1;

    // power-up, bank resets first
    reset_shadow();
    repeat (10) @(posedge core_clk);
    for (int b = 0; b < BANK_COUNT; b++) begin
      bank_rst_n[b] = 1'b1;
    end
    wait_until(cycle + 6, 0.5);
    core_rst_n = 1'b1;
    rise_cycle = cycle;

    read_id = packet(OP_READ, REG_ID, 1, none);
    payload.push_back(32'(WINDOW_WRITTEN));
    write_window = packet(OP_WRITE, REG_WINDOW, 1, payload);
    payload.delete();
    payload.push_back(header_word(OP_READ, REG_ID, 1));
    write_header = packet(OP_WRITE, REG_WINDOW, 1, payload);

    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      // a read whose header meets the reset, or whose response does
      for (int offset = -5; offset <= 3; offset++) begin
        assertion_trial("ID read, header", read_id, 0, offset, edge_phase[phase],
                        edge_phase[(phase + 2) % PHASE_COUNT], HOLD_CYCLES);
      end

      // a write whose payload or CRC word meets the reset
      for (int offset = 0; offset <= 3; offset++) begin
        assertion_trial("WINDOW write, payload", write_window, 1, offset, edge_phase[phase],
                        edge_phase[(phase + 1) % PHASE_COUNT], HOLD_CYCLES);
        assertion_trial("WINDOW write, CRC", write_window, 2, offset, edge_phase[phase],
                        edge_phase[(phase + 3) % PHASE_COUNT], HOLD_CYCLES);
        assertion_trial("WINDOW write of a read header, payload", write_header, 1, offset, edge_phase[phase],
                        edge_phase[(phase + 4) % PHASE_COUNT], HOLD_CYCLES);
      end

      // a pulse shorter than a cycle
      if (edge_phase[phase] < 0.6) begin
        for (int offset = 0; offset <= 3; offset++) begin
          assertion_trial("ID read, header", read_id, 0, offset, edge_phase[phase], edge_phase[phase] + 0.3, 0);
        end
      end

      // the release cycle, the cycles before cfg_in_ready rises and the first ready cycle
      foreach (FIRST_OFFERS[i]) begin
        release_trial("ID read, header", read_id, 0, FIRST_OFFERS[i], edge_phase[phase]);
        release_trial("WINDOW write, payload", write_window, 1, FIRST_OFFERS[i], edge_phase[phase]);
        release_trial("WINDOW write of a read header, payload", write_header, 1, FIRST_OFFERS[i], edge_phase[phase]);
      end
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
