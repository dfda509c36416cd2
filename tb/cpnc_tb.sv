// every delay follows +period_ns, so none is a constant
// verilator lint_off ZERODLY
module cpnc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpnc_tb_pkg::*;

  localparam int BANK_COUNT = 4;
  localparam int STREAM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int SEGMENT_DEPTH = 256;
  localparam int CONFIG_DEPTH = 4096;
  localparam int WRITE_DEPTH = 16;
  localparam int WRITE_FIELDS = 10;
  localparam int PARAMETER_COUNT = 9;
  localparam int WINDOW_RESET = 6;
  localparam int DRAIN_CYCLES = 400;
  localparam int RESPONSE_TIMEOUT = 4000;
  localparam int CONFIG_LATENCY = 4;
  localparam int STREAM_PACKETS = 120;
  localparam int STREAM_WRITES [6] = '{1, 2, 4, 5, 6, 7};
  localparam int STREAM_READ_ONLY [4] = '{0, 3, 8, 12};
  localparam int ERROR_LIMIT = 20;

  // the core reset is asserted asynchronously but reaches the flops through
  // synchronous stages, so its effects are judged only after these edges
  localparam int RESET_GRACE = 6;
  localparam int RELEASE_GRACE = 16;

  // a reset or delay change must stop eq_valid within this many core cycles
  localparam int DROP_LIMIT = 32;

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
  logic                 cfg_out_ready = 1'b0;
  logic                 scan_en = 1'b0;
  logic [19:0]          scan_in = '0;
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
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "";
  real period = 0.8889;
  real phase [BANK_COUNT] = '{0.0, 0.310, 0.555, 0.777};
  real drift_amplitude = 0.0;
  int drift_cycles [BANK_COUNT] = '{6000, 7700, 9100, 11300};
  real drift_offset [BANK_COUNT] = '{0.0, 0.25, 0.5, 0.75};
  real phase_step [BANK_COUNT] = '{default: 0.0};
  real slide_total = 0.0;
  longint slide_from = -1;
  longint slide_span = 1;
  real drive_delay = 0.1;
  int seed = 1;
  bit setup_done = 1'b0;

  // case data
  logic [32:0] parameter_memory [PARAMETER_COUNT + 1];
  logic [67:0] stream_memory [BANK_COUNT * STREAM_DEPTH];
  logic [256:0] expect_memory [EXPECT_DEPTH];
  logic [32:0] segment_memory [SEGMENT_DEPTH];
  logic [32:0] config_in_memory [CONFIG_DEPTH];
  logic [32:0] config_out_memory [CONFIG_DEPTH];
  string case_name = "";
  int stream_lines = 0;
  int skew [BANK_COUNT] = '{default: 0};
  int window_log2 = WINDOW_RESET;
  int expect_count = 0;
  int segment_count = 0;
  int segment_start [SEGMENT_DEPTH] = '{default: 0};
  int training_line [BANK_COUNT][SEGMENT_DEPTH];
  int training_count [BANK_COUNT] = '{default: 0};
  int config_in_count = 0;
  int config_out_count = 0;
  logic [32:0] write_memory [WRITE_DEPTH * WRITE_FIELDS + 1];
  int write_line [WRITE_DEPTH];
  int write_value [WRITE_DEPTH];
  int write_count = 0;

  // stream playback
  bit stream_run = 1'b0;
  int line_index [BANK_COUNT] = '{default: 0};
  int stream_hold [BANK_COUNT] = '{default: 0};
  real training_launch [BANK_COUNT] = '{default: -1.0};

  // rising bank clock edges since each bank reset was last released (0 while it
  // is held), and the edge count after which the driver puts in one training word
  // in place of the stream's word (-1: none)
  int edges_since_release [BANK_COUNT] = '{default: 0};
  int training_after_edge [BANK_COUNT] = '{default: -1};

  // checker state
  longint cycle = 0;
  longint watchdog_limit = 20000;
  bit checking = 1'b0;
  bit case_loaded = 1'b0;
  int pointer = 0;
  bit previous_valid = 1'b0;
  bit need_segment = 1'b1;
  bit suspend_compare = 1'b0;
  int resume_floor = 0;
  bit drop_pending = 1'b0;
  longint drop_deadline = 0;
  string drop_reason = "";
  int excused_words = 0;
  int valid_words = 0;
  longint first_valid_cycle = -1;
  longint last_valid_cycle = -1;
  real first_output_time = -1.0;
  real previous_edge_time = 0.0;
  int reset_edges = 0;
  int release_edges = 0;
  int error_count = 0;

  // configuration stream state
  logic [31:0] transmit_queue [$];
  int transmit_gap_percent = 0;
  int receive_ready_percent = 100;
  bit transmit_toggle = 1'b0;
  bit receive_toggle = 1'b0;
  logic [31:0] in_random = 32'h1;
  logic [31:0] out_random = 32'h1;
  bit in_transfer = 1'b0;
  bit out_transfer = 1'b0;
  longint last_request_cycle = -1;
  longint first_response_cycle = -1;
  logic [31:0] stream_random = 32'h1;
  logic [31:0] shadow [REGISTER_COUNT];

  // port model of the configuration unit: the parser takes a word in the
  // cycle after the port accepts it, a word that it refuses waits in the
  // input buffer, and the response passes through a two-word output buffer
  bit port_started = 1'b0;
  bit parser_ready = 1'b0;
  bit word_arriving = 1'b0;
  logic [31:0] arriving_word = '0;
  bit word_waiting = 1'b0;
  logic [31:0] waiting_word = '0;
  logic [31:0] packet_words [$];
  longint handover_from = 0;
  int handover_left = 0;
  int buffered_words = 0;
  int owed_lengths [$];

  // responses
  int response_length = 0;
  logic [31:0] response_frame [$];
  logic [31:0] received_words [$];
  int responses_completed = 0;
  bit compare_expected = 1'b0;
  logic [31:0] expected_words [$];
  int expected_seen = 0;
  bit hold_pending = 1'b0;
  logic [31:0] hold_data = '0;
  logic [7:0] response_status = '0;
  logic [31:0] response_data [$];
  logic [31:0] no_payload [$];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $error("cycle %0d: %s", cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("stopped after %0d errors", ERROR_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic real triangle(real position);
    real fraction;
    fraction = position - $floor(position);
    if (fraction < 0.25) begin
      return 4.0 * fraction;
    end
    if (fraction < 0.75) begin
      return 2.0 - 4.0 * fraction;
    end
    return 4.0 * fraction - 4.0;
  endfunction

  // every bank clock falls behind evenly while the streams play, by slide_total in all
  function automatic real slide(longint edge_count);
    if (slide_from < 0 || edge_count <= slide_from) begin
      return 0.0;
    end
    if (edge_count >= slide_from + slide_span) begin
      return slide_total;
    end
    return slide_total * real'(edge_count - slide_from) / real'(slide_span);
  endfunction

  function automatic real bank_edge_time(int bank, longint edge_count);
    real drift;
    drift = drift_amplitude * triangle(real'(edge_count) / real'(drift_cycles[bank]) + drift_offset[bank]);
    return real'(edge_count + 1) * period + phase[bank] + phase_step[bank] + drift + slide(edge_count);
  endfunction

  // clocks
  initial begin : core_clock_generator
    longint edge_count;
    edge_count = 0;
    wait (setup_done);
    forever begin
      edge_count++;
      #(real'(edge_count) * period - $realtime);
      core_clk = 1'b1;
      #(real'(edge_count) * period + period / 2.0 - $realtime);
      core_clk = 1'b0;
    end
  end

  for (genvar b = 0; b < BANK_COUNT; b++) begin : bank

    initial begin : clock_generator
      longint edge_count;
      real edge_time;
      edge_count = 0;
      wait (setup_done);
      forever begin
        edge_time = bank_edge_time(b, edge_count);
        #(edge_time - $realtime);
        bank_clk[b] = 1'b1;
        #(edge_time + period / 2.0 - $realtime);
        bank_clk[b] = 1'b0;
        edge_count++;
      end
    end

    // adc words change shortly after the bank clock, well inside the input budget
    initial begin : adc_driver
      logic [31:0] junk_random;
      logic [67:0] line;
      real edge_time;
      wait (setup_done);
      junk_random = seed_state(seed, 10 + b);
      forever begin
        @(posedge bank_clk[b]);
        edge_time = $realtime;
        edges_since_release[b] = bank_rst_n[b] ? edges_since_release[b] + 1 : 0;
        #(drive_delay);
        if (stream_run && training_after_edge[b] == edges_since_release[b]) begin
          // the stream's line is used up, and a training word goes out in its place
          training_after_edge[b] = -1;
          line_index[b]++;
          adc_valid[b] = 1'b1;
          adc_data[b] = TRAINING_WORD;
        end else if (stream_run && stream_hold[b] > 0) begin
          stream_hold[b]--;
          adc_valid[b] = 1'b0;
          adc_data[b] = {next_random(junk_random), next_random(junk_random)};
        end else if (stream_run && line_index[b] < stream_lines) begin
          line = stream_memory[b * STREAM_DEPTH + line_index[b]];
          line_index[b]++;
          adc_valid[b] = line[64];
          adc_data[b] = line[63:0];
          if (line[64] && line[63:0] == TRAINING_WORD && training_launch[b] < 0.0) begin
            training_launch[b] = edge_time;
          end
        end else begin
          // the data of an invalid word is never used, so it carries noise
          adc_valid[b] = 1'b0;
          adc_data[b] = {next_random(junk_random), next_random(junk_random)};
        end
      end
    end

  end

  // output checking

  function automatic int next_segment(int index);
    for (int s = 0; s < segment_count; s++) begin
      if (segment_start[s] >= index) begin
        return segment_start[s];
      end
    end
    return -1;
  endfunction

  function automatic string word_difference(int index);
    logic [255:0] expected;
    expected = expect_memory[index][255:0];
    for (int sample = 0; sample < 32; sample++) begin
      if (eq_data[8 * sample +: 8] !== expected[8 * sample +: 8]) begin
        return $sformatf("first differing sample %0d (bank %0d lane %0d): expected %02h, seen %02h",
                         sample, sample % 4, sample / 4, expected[8 * sample +: 8], eq_data[8 * sample +: 8]);
      end
    end
    return "no difference";
  endfunction

  function automatic void compare_word();
    int target;
    if (!case_loaded) begin
      fail("eq_valid high with no traffic");
      return;
    end

    // while the banks are knowingly misaligned the words are not compared,
    // until the first word of the segment at which they must align again
    if (suspend_compare) begin
      target = next_segment(pointer > resume_floor ? pointer : resume_floor);
      if (target < 0 || eq_data !== expect_memory[target][255:0]) begin
        return;
      end
      excused_words += target - pointer;
      pointer = target;
      suspend_compare = 1'b0;
      need_segment = 1'b0;
    end

    // rising eq_valid: continuation, or the start of a later segment
    if (!previous_valid) begin
      target = -1;
      if (need_segment) begin
        target = next_segment(pointer > resume_floor ? pointer : resume_floor);
        if (target < 0) begin
          fail($sformatf("eq_valid rose after %s with no training word left in case %s", drop_reason, case_name));
          target = pointer;
        end else if (eq_data !== expect_memory[target][255:0]) begin
          fail($sformatf("eq_valid rose after %s before training: word is not expect[%0d] of case %s, %s",
                         drop_reason, target, case_name, word_difference(target)));
        end
        excused_words += target - pointer;
        need_segment = 1'b0;
      end else if (pointer < expect_count && eq_data === expect_memory[pointer][255:0]) begin
        target = pointer;
      end else begin
        for (int s = 0; s < segment_count; s++) begin
          if (target < 0 && segment_start[s] > pointer && eq_data === expect_memory[segment_start[s]][255:0]) begin
            target = segment_start[s];
          end
        end
        if (target > pointer) begin
          fail($sformatf("words %0d to %0d of case %s never appeared", pointer, target - 1, case_name));
        end else begin
          target = pointer;
        end
      end
      pointer = target;
      if (first_output_time < 0.0) begin
        first_output_time = previous_edge_time;
      end
    end

    if (pointer >= expect_count) begin
      fail($sformatf("valid word beyond the %0d expected words of case %s", expect_count, case_name));
    end else if (eq_data !== expect_memory[pointer][255:0]) begin
      fail($sformatf("word %0d of case %s differs: expected %064h, seen %064h, %s",
                     pointer, case_name, expect_memory[pointer][255:0], eq_data, word_difference(pointer)));
    end
    pointer++;
    valid_words++;
    if (first_valid_cycle < 0) begin
      first_valid_cycle = cycle;
    end
    last_valid_cycle = cycle;
  endfunction

  function automatic void check_output();
    if (eq_valid === 1'b1) begin
      compare_word();
    end
    if (drop_pending) begin
      if (eq_valid !== 1'b1) begin
        drop_pending = 1'b0;
      end else if (cycle > drop_deadline) begin
        fail($sformatf("eq_valid still high %0d cycles after %s", DROP_LIMIT, drop_reason));
        drop_pending = 1'b0;
      end
    end
    previous_valid = eq_valid === 1'b1;
  endfunction

  // configuration streams

  function automatic void reset_port_model();
    port_started = 1'b0;
    parser_ready = 1'b0;
    word_arriving = 1'b0;
    word_waiting = 1'b0;
    packet_words.delete();
    handover_left = 0;
    buffered_words = 0;
    owed_lengths.delete();
    response_frame.delete();
    hold_pending = 1'b0;
  endfunction

  // response words that a packet asks for: a good read returns its registers
  function automatic int response_words(logic [31:0] words [$]);
    logic [31:0] covered [$];
    int address;
    int length;
    address = int'(words[0][21:16]);
    length = int'(words[0][15:8]);
    for (int i = 0; i < words.size() - 1; i++) begin
      covered.push_back(words[i]);
    end
    if (words[0][23:22] == OP_READ && crc32(covered) === words[words.size() - 1]
        && address + length <= REGISTER_COUNT) begin
      return length + 2;
    end
    return 2;
  endfunction

  function automatic void owe_response(int words);
    owed_lengths.push_back(words);
    handover_from = cycle + 2;
    handover_left = words;
  endfunction

  // the parser's framing of the words that it takes; returns 1 at a packet's end
  function automatic bit parser_take(logic [31:0] word);
    int length;
    if (packet_words.size() == 0) begin
      if (!good_header(word)) begin
        return 1'b0;
      end
      length = int'(word[15:8]);
      if (length == 0 || length > REGISTER_COUNT) begin
        owe_response(2);
        return 1'b1;
      end
      packet_words.push_back(word);
      return 1'b0;
    end
    packet_words.push_back(word);
    length = packet_words[0][23:22] == OP_WRITE ? int'(packet_words[0][15:8]) : 0;
    if (packet_words.size() == length + 2) begin
      owe_response(response_words(packet_words));
      packet_words.delete();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void frame_response(logic [31:0] word);
    logic [31:0] body [$];
    logic [31:0] expected;
    if (compare_expected) begin
      if (expected_words.size() == 0) begin
        fail($sformatf("response word %08h beyond the expected ones", word));
      end else begin
        expected = expected_words.pop_front();
        if (word !== expected) begin
          fail($sformatf("response word %0d: expected %08h, seen %08h", expected_seen, expected, word));
        end
      end
      expected_seen++;
    end
    if (response_frame.size() == 0) begin
      if (word[31:24] != MARKER || word[7:0] > STATUS_BAD_LENGTH) begin
        fail($sformatf("bad response header %08h", word));
      end
      response_length = int'(word[15:8]) + 2;
      if (owed_lengths.size() == 0) begin
        fail($sformatf("response word %08h with no request outstanding", word));
      end else if (owed_lengths[0] != response_length) begin
        fail($sformatf("response header %08h announces %0d words, the request asks for %0d",
                       word, response_length, owed_lengths[0]));
        response_length = owed_lengths[0];
      end
      if (owed_lengths.size() > 0) begin
        void'(owed_lengths.pop_front());
      end
    end
    response_frame.push_back(word);
    if (response_frame.size() == response_length) begin
      for (int i = 0; i < response_frame.size() - 1; i++) begin
        body.push_back(response_frame[i]);
      end
      if (crc32(body) !== word) begin
        fail($sformatf("response CRC %08h, expected %08h", word, crc32(body)));
      end
      foreach (response_frame[i]) begin
        received_words.push_back(response_frame[i]);
      end
      response_frame.delete();
      responses_completed++;
    end
  endfunction

  function automatic void check_configuration();
    bit head;
    logic [31:0] head_word;
    bit ready_next;
    bit handed;
    if (reset_edges > 0) begin
      reset_port_model();
      return;
    end

    // after a reset nothing moves until the parser first shows ready
    if (!port_started) begin
      if (cfg_in_ready === 1'b1) begin
        port_started = 1'b1;
        parser_ready = 1'b1;
      end else begin
        if (release_edges == RELEASE_GRACE + 1) begin
          fail($sformatf("cfg_in_ready still low %0d cycles after the core reset", RELEASE_GRACE));
        end
        if (cfg_out_valid !== 1'b0) begin
          fail("cfg_out_valid high before the parser has started");
        end
        return;
      end
    end

    if (cfg_in_ready !== parser_ready) begin
      fail($sformatf("cfg_in_ready is %b, expected %b", cfg_in_ready, parser_ready));
    end
    if (cfg_out_valid !== (buffered_words > 0)) begin
      fail($sformatf("cfg_out_valid is %b with %0d response words buffered", cfg_out_valid, buffered_words));
    end

    // a response word holds until it is accepted
    if (hold_pending && (cfg_out_valid !== 1'b1 || cfg_out_data !== hold_data)) begin
      fail($sformatf("cfg_out changed from %08h before it was accepted", hold_data));
    end
    hold_pending = cfg_out_valid === 1'b1 && !cfg_out_ready;
    hold_data = cfg_out_data;
    if (out_transfer) begin
      frame_response(cfg_out_data);
    end

    // the parser takes the waiting word first, then the word accepted in the last cycle
    ready_next = parser_ready;
    head = word_waiting || word_arriving;
    head_word = word_waiting ? waiting_word : arriving_word;
    if (head && parser_ready && parser_take(head_word)) begin
      ready_next = 1'b0;
    end
    word_waiting = head && !parser_ready;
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
    parser_ready = ready_next;

    if (in_transfer) begin
      last_request_cycle = cycle;
    end
    if (cfg_out_valid === 1'b1 && first_response_cycle < 0) begin
      first_response_cycle = cycle;
    end
  endfunction

  function automatic void check_cycle();
    if (core_rst_n === 1'b0) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000000) begin
        release_edges++;
      end
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run %s did not finish", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    if (!checking) begin
      return;
    end

    if ($isunknown(eq_valid) || $isunknown(cfg_in_ready) || $isunknown(cfg_out_valid)) begin
      fail($sformatf("unknown control output: eq_valid %b, cfg_in_ready %b, cfg_out_valid %b",
                     eq_valid, cfg_in_ready, cfg_out_valid));
    end
    if (eq_valid !== 1'b1 && eq_data !== '0) begin
      fail("eq_data is not zero while eq_valid is low");
    end
    if (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data)) begin
      fail("cfg_out_data unknown while cfg_out_valid is high");
    end
    if (reset_edges > RESET_GRACE && (eq_valid !== 1'b0 || cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)) begin
      fail($sformatf("during the core reset: eq_valid %b, cfg_in_ready %b, cfg_out_valid %b",
                     eq_valid, cfg_in_ready, cfg_out_valid));
    end

    check_configuration();
    check_output();
  endfunction

  // outputs are sampled at the falling edge, half a cycle away from the
  // rising edge, so that the order in which the simulator runs the design's
  // flops and this process at the rising edge cannot change what is seen;
  // inputs change just after the rising edge
  initial begin : core_port_monitor
    int draw;
    wait (setup_done);
    in_random = seed_state(seed, 1);
    out_random = seed_state(seed, 2);
    @(posedge core_clk);
    forever begin
      @(negedge core_clk);
      in_transfer = cfg_in_valid && cfg_in_ready === 1'b1;
      out_transfer = cfg_out_valid === 1'b1 && cfg_out_ready;
      check_cycle();
      @(posedge core_clk);
      cycle++;
      previous_edge_time = $realtime;
      if (in_transfer) begin
        void'(transmit_queue.pop_front());
      end
      #(drive_delay);

      // an offered word stays until it is taken, unless valid toggles every
      // cycle or the queue is emptied
      if (transmit_toggle) begin
        if (!cfg_in_valid && transmit_queue.size() > 0) begin
          cfg_in_valid = 1'b1;
          cfg_in_data = transmit_queue[0];
        end else begin
          cfg_in_valid = 1'b0;
          cfg_in_data = next_random(in_random);
        end
      end else if (!cfg_in_valid || in_transfer || transmit_queue.size() == 0) begin
        draw = int'(next_random(in_random) % 100);
        if (transmit_queue.size() > 0 && draw >= transmit_gap_percent) begin
          cfg_in_valid = 1'b1;
          cfg_in_data = transmit_queue[0];
        end else begin
          cfg_in_valid = 1'b0;
          cfg_in_data = next_random(in_random);
        end
      end
      draw = int'(next_random(out_random) % 100);
      cfg_out_ready = receive_toggle ? !cfg_out_ready : draw < receive_ready_percent;
    end
  end

  // case files

  function automatic bit file_present(string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot read %s", name));
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string directory;
    int count;
    int first;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    if (!file_present({directory, "params.hex"}) || !file_present({directory, "expect.hex"}) ||
        !file_present({directory, "segments.hex"})) begin
      return;
    end

    foreach (parameter_memory[i]) begin
      parameter_memory[i] = '1;
    end
    $readmemh({directory, "params.hex"}, parameter_memory);
    for (int i = 0; i < PARAMETER_COUNT; i++) begin
      if (parameter_memory[i][32]) begin
        fail($sformatf("%sparams.hex has fewer than %0d lines", directory, PARAMETER_COUNT));
        return;
      end
    end
    if (!parameter_memory[PARAMETER_COUNT][32]) begin
      fail($sformatf("%sparams.hex has more than %0d lines", directory, PARAMETER_COUNT));
    end
    stream_lines = int'(parameter_memory[0][31:0]);
    for (int b = 0; b < BANK_COUNT; b++) begin
      skew[b] = int'(parameter_memory[1 + b][31:0]);
    end
    window_log2 = int'(parameter_memory[5][31:0]);
    segment_count = int'(parameter_memory[7][31:0]);
    expect_count = int'(parameter_memory[8][31:0]);
    if (int'(parameter_memory[6][31:0]) != cpnc_pkg::TAPS) begin
      fail($sformatf("case %s was made for TAPS = %0d, the design has %0d", name, parameter_memory[6][31:0], cpnc_pkg::TAPS));
    end
    if (stream_lines >= STREAM_DEPTH || expect_count >= EXPECT_DEPTH || segment_count < 1 || segment_count >= SEGMENT_DEPTH) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end

    foreach (stream_memory[i]) begin
      stream_memory[i] = '1;
    end
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (!file_present($sformatf("%sbank%0d.hex", directory, b))) begin
        return;
      end
      $readmemh($sformatf("%sbank%0d.hex", directory, b), stream_memory, b * STREAM_DEPTH);
      if (stream_memory[b * STREAM_DEPTH + stream_lines - 1][67:65] != 3'b000 ||
          stream_memory[b * STREAM_DEPTH + stream_lines][67:65] != 3'b111) begin
        fail($sformatf("bank%0d.hex of case %s does not have %0d lines", b, name, stream_lines));
      end
      training_count[b] = 0;
      for (int i = 0; i < stream_lines; i++) begin
        if (stream_memory[b * STREAM_DEPTH + i][64:0] == {1'b1, TRAINING_WORD} && training_count[b] < SEGMENT_DEPTH) begin
          training_line[b][training_count[b]] = i;
          training_count[b]++;
        end
      end
    end

    foreach (expect_memory[i]) begin
      expect_memory[i] = '1;
    end
    $readmemh({directory, "expect.hex"}, expect_memory);
    if ((expect_count > 0 && expect_memory[expect_count - 1][256]) || !expect_memory[expect_count][256]) begin
      fail($sformatf("expect.hex of case %s does not have %0d lines", name, expect_count));
    end

    foreach (segment_memory[i]) begin
      segment_memory[i] = '1;
    end
    $readmemh({directory, "segments.hex"}, segment_memory);
    count = 0;
    while (count < SEGMENT_DEPTH && !segment_memory[count][32]) begin
      segment_start[count] = int'(segment_memory[count][31:0]);
      count++;
    end
    if (count != segment_count) begin
      fail($sformatf("segments.hex of case %s has %0d lines, params.hex says %0d", name, count, segment_count));
    end
    first = -1;
    for (int s = 0; s < segment_count; s++) begin
      if (segment_start[s] <= first || segment_start[s] >= expect_count) begin
        fail($sformatf("segment %0d of case %s starts at %0d", s, name, segment_start[s]));
      end
      first = segment_start[s];
    end

    pointer = 0;
    resume_floor = 0;
    need_segment = 1'b1;
    drop_reason = "the start";
    excused_words = 0;
    valid_words = 0;
    first_valid_cycle = -1;
    last_valid_cycle = -1;
    first_output_time = -1.0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      training_launch[b] = -1.0;
    end
    case_loaded = 1'b1;
  endtask

  // each WINDOW write: the line at which it starts and the value, then lines for the model
  task automatic load_window_writes();
    string name;
    int count;
    name = {"tests/cases/", case_name, "/writes.hex"};
    write_count = 0;
    if (!file_present(name)) begin
      return;
    end
    foreach (write_memory[i]) begin
      write_memory[i] = '1;
    end
    $readmemh(name, write_memory);
    count = 0;
    while (count < WRITE_DEPTH * WRITE_FIELDS && !write_memory[count][32]) begin
      count++;
    end
    if (count == 0 || count % WRITE_FIELDS != 0 || !write_memory[count][32]) begin
      fail($sformatf("%s has %0d lines, not a multiple of %0d up to %0d", name, count, WRITE_FIELDS, WRITE_DEPTH * WRITE_FIELDS));
      return;
    end
    write_count = count / WRITE_FIELDS;
    for (int i = 0; i < write_count; i++) begin
      write_line[i] = int'(write_memory[i * WRITE_FIELDS][31:0]);
      write_value[i] = int'(write_memory[i * WRITE_FIELDS + 1][31:0]);
    end
  endtask

  task automatic load_config_files();
    string directory;
    directory = "tests/cases/config/";
    if (!file_present({directory, "cfg_in.hex"}) || !file_present({directory, "cfg_out.hex"})) begin
      return;
    end
    foreach (config_in_memory[i]) begin
      config_in_memory[i] = '1;
      config_out_memory[i] = '1;
    end
    $readmemh({directory, "cfg_in.hex"}, config_in_memory);
    $readmemh({directory, "cfg_out.hex"}, config_out_memory);
    config_in_count = 0;
    while (config_in_count < CONFIG_DEPTH && !config_in_memory[config_in_count][32]) begin
      config_in_count++;
    end
    config_out_count = 0;
    while (config_out_count < CONFIG_DEPTH && !config_out_memory[config_out_count][32]) begin
      config_out_count++;
    end
    if (config_in_count == 0 || config_out_count == 0 || config_in_count == CONFIG_DEPTH || config_out_count == CONFIG_DEPTH) begin
      fail($sformatf("configuration case has %0d request and %0d response words", config_in_count, config_out_count));
    end
  endtask

  // stimulus steps

  function automatic void suspend_until(int index, string reason);
    suspend_compare = 1'b1;
    need_segment = 1'b1;
    resume_floor = index;
    drop_reason = reason;
  endfunction

  function automatic void note_invalidation(string reason);
    need_segment = 1'b1;
    drop_reason = reason;
    if (!drop_pending) begin
      drop_pending = 1'b1;
      drop_deadline = cycle + longint'(DROP_LIMIT);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_bank_edge(int index, bit rising);
    case (index)
      0: if (rising) @(posedge bank_clk[0]); else @(negedge bank_clk[0]);
      1: if (rising) @(posedge bank_clk[1]); else @(negedge bank_clk[1]);
      2: if (rising) @(posedge bank_clk[2]); else @(negedge bank_clk[2]);
      default: if (rising) @(posedge bank_clk[3]); else @(negedge bank_clk[3]);
    endcase
  endtask

  task automatic power_up(bit offer_config_file);
    core_rst_n = 1'b0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      bank_rst_n[b] = 1'b0;
    end
    wait_cycles(RESET_GRACE + 4);
    checking = 1'b1;
    if (offer_config_file) begin
      for (int i = 0; i < config_in_count; i++) begin
        transmit_queue.push_back(config_in_memory[i][31:0]);
      end
    end
    wait_cycles(8);
    for (int b = 0; b < BANK_COUNT; b++) begin
      wait_bank_edge(b, 1'b0);
      bank_rst_n[b] = 1'b1;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(40);
  endtask

  task automatic assert_core_reset();
    @(posedge core_clk);
    #(0.37 * period);
    core_rst_n = 1'b0;
    note_invalidation("the core reset");
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_bank_reset(int index, int cycles);
    wait_bank_edge(index, 1'b1);
    #(0.41 * period);
    bank_rst_n[index] = 1'b0;
    note_invalidation($sformatf("the reset of bank %0d", index));
    repeat (cycles) begin
      wait_bank_edge(index, 1'b1);
    end
    wait_bank_edge(index, 1'b0);
    bank_rst_n[index] = 1'b1;
  endtask

  // A bank reset that must flush a training word on both sides. A word that the
  // bank's capture register takes at edge c after a release is written at edge
  // c + 1 into buffer entry (c - 2) mod 8. One training word is captured at an
  // edge c with c mod 8 = capture_phase (none if it is negative), and the reset
  // begins just after it has been written, before the read side can have seen
  // it. After the release, a
  // second training word goes out in the last cycle that the reset still drops
  // (edge 2). Neither may reach the deskew: a lone training word there fails its
  // measurement after 64 cycles and sets skew_error.
  task automatic pulse_bank_reset_flushing(int index, int cycles, int capture_phase);
    int launch_edge;
    wait_bank_edge(index, 1'b1);
    #(0.41 * period);
    if (capture_phase >= 0) begin
      launch_edge = edges_since_release[index] + 1;
      while ((launch_edge + 1) % 8 != capture_phase) begin
        launch_edge++;
      end
      training_after_edge[index] = launch_edge;
      while (edges_since_release[index] < launch_edge + 2) begin
        wait_bank_edge(index, 1'b1);
        #(0.41 * period);
      end
    end
    bank_rst_n[index] = 1'b0;
    note_invalidation($sformatf("the reset of bank %0d", index));
    repeat (cycles) begin
      wait_bank_edge(index, 1'b1);
    end
    wait_bank_edge(index, 1'b0);
    bank_rst_n[index] = 1'b1;
    training_after_edge[index] = 1;
  endtask

  function automatic bit streams_finished();
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (line_index[b] < stream_lines) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic play_streams();
    for (int b = 0; b < BANK_COUNT; b++) begin
      line_index[b] = 0;
    end
    watchdog_limit = cycle + longint'(stream_lines) + 64'd8000;
    slide_from = cycle;
    slide_span = longint'(stream_lines);
    @(negedge core_clk);
    stream_run = 1'b1;
    while (!streams_finished()) begin
      @(posedge core_clk);
    end
    stream_run = 1'b0;
  endtask

  task automatic wait_output(int index, string what);
    while (pointer < index && !streams_finished()) begin
      @(posedge core_clk);
    end
    if (pointer < index) begin
      fail($sformatf("output of case %s never reached word %0d (%s)", case_name, index, what));
    end
  endtask

  task automatic finish_case();
    int next;
    watchdog_limit = cycle + longint'(DRAIN_CYCLES) + 64'd8000;
    wait_cycles(DRAIN_CYCLES);
    if (pointer < expect_count) begin
      next = next_segment(pointer > resume_floor ? pointer : resume_floor);
      if (need_segment && next < 0) begin
        excused_words += expect_count - pointer;
      end else begin
        fail($sformatf("%0d of the %0d words of case %s never appeared, the first is word %0d",
                       expect_count - pointer, expect_count, case_name, pointer));
      end
    end
    $display("case %s: %0d words compared, %0d excused by resets", case_name, valid_words, excused_words);
    case_loaded = 1'b0;
  endtask

  // configuration packets

  task automatic send_request(logic [1:0] op, int address, int length, logic [31:0] payload [$]);
    logic [31:0] words [$];
    words.push_back(header_word(op, address, length));
    foreach (payload[i]) begin
      words.push_back(payload[i]);
    end
    words.push_back(crc32(words));
    received_words.delete();
    foreach (words[i]) begin
      transmit_queue.push_back(words[i]);
    end
  endtask

  task automatic receive_response(logic [1:0] op, int address, int length, int awaited);
    longint limit;
    int expected_length;
    logic [31:0] header;
    limit = cycle + longint'(RESPONSE_TIMEOUT);
    response_data.delete();
    response_status = 8'hFF;
    while (responses_completed < awaited && cycle < limit) begin
      @(posedge core_clk);
    end
    if (responses_completed < awaited) begin
      fail($sformatf("no response to the request at address %0d", address));
      return;
    end
    header = received_words[0];
    response_status = header[7:0];
    expected_length = (response_status == STATUS_OK && op == OP_READ) ? length : 0;
    if (header[23:16] != {op, 6'(address)} || int'(header[15:8]) != expected_length) begin
      fail($sformatf("response header %08h to op %0b address %0d length %0d", header, op, address, length));
    end
    for (int i = 1; i < received_words.size() - 1; i++) begin
      response_data.push_back(received_words[i]);
    end
    received_words.delete();
  endtask

  task automatic read_registers(int address, int length);
    int awaited;
    awaited = responses_completed + 1;
    send_request(OP_READ, address, length, no_payload);
    receive_response(OP_READ, address, length, awaited);
    if (response_status != STATUS_OK) begin
      fail($sformatf("read of %0d registers at %0d answered with status %0d", length, address, response_status));
    end
    while (response_data.size() < length) begin
      response_data.push_back('x);
    end
  endtask

  task automatic write_register(int address, logic [31:0] value, logic [7:0] expected_status);
    int awaited;
    logic [31:0] payload [$];
    payload.push_back(value);
    awaited = responses_completed + 1;
    send_request(OP_WRITE, address, 1, payload);
    receive_response(OP_WRITE, address, 1, awaited);
    if (response_status != expected_status) begin
      fail($sformatf("write of %0h to register %0d answered with status %0d, expected %0d",
                     value, address, response_status, expected_status));
    end
  endtask

  task automatic set_window();
    if (window_log2 != WINDOW_RESET) begin
      write_register(REG_WINDOW, window_log2, STATUS_OK);
    end
  endtask

  task automatic check_status(bit aligned, logic [3:0] trained, bit skew_error = 1'b0, logic [3:0] slip = 4'h0);
    logic [31:0] value;
    read_registers(REG_STATUS, 1);
    value = response_data[0];
    if (value !== {19'h0, skew_error, slip, trained, 3'h0, aligned}) begin
      fail($sformatf("STATUS %08h: expected aligned %0b, trained %04b, slip %04b, skew error %0b",
                     value, aligned, trained, slip, skew_error));
    end
  endtask

  task automatic wait_line(int bank_index, int line);
    while (line_index[bank_index] < line && !streams_finished()) begin
      @(posedge core_clk);
    end
  endtask

  function automatic int latest_training_line(int number);
    int latest;
    latest = 0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (training_line[b][number] > latest) begin
        latest = training_line[b][number];
      end
    end
    return latest;
  endfunction

  // a bank's delay follows its skew, give or take the phases of the bank clocks
  task automatic check_measured();
    int latest;
    int expected;
    latest = 0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (skew[b] > latest) begin
        latest = skew[b];
      end
    end
    read_registers(REG_MEASURED, BANK_COUNT);
    for (int b = 0; b < BANK_COUNT; b++) begin
      expected = latest - skew[b];
      if (response_data[b] > 63 || int'(response_data[b]) < expected - 2 || int'(response_data[b]) > expected + 2) begin
        fail($sformatf("MEASURED%0d is %0d for a skew of %0d cycles behind the latest bank (MEASURED0 to 3: %0d %0d %0d %0d)",
                       b, response_data[b], expected, response_data[0], response_data[1], response_data[2], response_data[3]));
      end
    end
  endtask

  // runs

  task automatic run_traffic(string name);
    load_case(name);
    power_up(1'b0);
    set_window();
    play_streams();
    finish_case();
    check_status(1'b1, 4'hF);
    check_measured();
  endtask

  // every bank's phase holds its nominal offset of b * T, 4096 units apart
  task automatic check_phases();
    logic [15:0] offset;
    read_registers(REG_PHASE, BANK_COUNT);
    for (int b = 0; b < BANK_COUNT; b++) begin
      offset = response_data[b][15:0] - response_data[0][15:0] - 16'(4096 * b);
      if (response_data[b][31:16] != 0 || (offset > 16'd3072 && offset < 16'hF400)) begin
        fail($sformatf("PHASE0 to 3 are %04h %04h %04h %04h, not a quarter turn apart within 0.75 T",
                       response_data[0], response_data[1], response_data[2], response_data[3]));
      end
    end
  endtask

  task automatic report_figures();
    real latest;
    longint span;
    latest = -1.0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (training_launch[b] > latest) begin
        latest = training_launch[b];
      end
    end
    if (latest < 0.0 || first_output_time < 0.0 || first_valid_cycle < 0) begin
      fail("no training word or no valid output, so no figures");
      return;
    end
    span = last_valid_cycle - first_valid_cycle + 1;
    $display("FIGURE samples_per_cycle %0d", (longint'(valid_words) * 32) / span);
    $display("FIGURE latency_cycles %0d", int'($ceil((first_output_time - latest) / period - 0.001)));
  endtask

  // capture phase (mod 8) of the training word that each bank's reset must flush;
  // none for bank 2, whose buffer has overrun just before its reset, so that its
  // read side may already have taken a word that was written a cycle earlier
  localparam int FLUSH_PHASE [BANK_COUNT] = '{1, 2, -1, 5};

  task automatic run_resets();
    int middle;
    int awaited;
    load_case("resets");
    if (segment_count < 6) begin
      fail("the resets case needs six segments");
      return;
    end
    power_up(1'b0);
    set_window();
    fork
      play_streams();
      begin
        for (int step = 0; step < 5; step++) begin
          middle = (segment_start[step] + segment_start[step + 1]) / 2;
          wait_output(middle, "a reset in mid-traffic");
          if (step == 0) begin
            // an access waits for the first cycle in which the reset lets it in
            assert_core_reset();
            wait_cycles(RESET_GRACE + 2);
            awaited = responses_completed + 1;
            send_request(OP_READ, REG_ID, 1, no_payload);
            wait_cycles(8);
            release_core_reset();
            receive_response(OP_READ, REG_ID, 1, awaited);
            if (response_status != STATUS_OK || response_data.size() != 1 || response_data[0] !== ID_VALUE) begin
              fail("ID read after the core reset");
            end
            read_registers(REG_CONTROL, 11);
            if (response_data[0] !== 32'h3 || response_data[1] !== WINDOW_RESET || response_data[2] !== 32'h0) begin
              fail($sformatf("after the core reset CONTROL %08h, WINDOW %08h, STATUS %08h",
                             response_data[0], response_data[1], response_data[2]));
            end
            for (int i = 3; i < 11; i++) begin
              if (response_data[i] !== 32'h0) begin
                fail($sformatf("register %0d is %08h after the core reset", i + 1, response_data[i]));
              end
            end
            set_window();
          end else begin
            if (step == 3) begin
              // bank 2's clock running a tenth fast for fifty cycles writes five
              // words more than are read, so its buffer fills past six entries
              suspend_until(segment_start[step + 1], "a fast run of bank 2's clock");
              for (int edge_index = 0; edge_index < 50; edge_index++) begin
                wait_bank_edge(2, 1'b1);
                phase_step[2] = phase_step[2] - 0.1 * period;
              end
              wait_cycles(40);
              check_status(1'b1, 4'hF, 1'b0, 4'b0100);
            end
            if (step == 4) begin
              // a pause of two cycles on bank 3's clock empties its buffer
              suspend_until(segment_start[step + 1], "a pause of bank 3's clock");
              phase_step[3] = 2.0 * period;
              wait_cycles(40);
              check_status(1'b1, 4'hF, 1'b0, 4'b1000);
            end
            pulse_bank_reset_flushing(step - 1, 6, FLUSH_PHASE[step - 1]);
            check_status(1'b0, 4'hF & ~(4'h1 << (step - 1)));
            wait_cycles(100);
            check_status(1'b0, 4'hF & ~(4'h1 << (step - 1)));
          end
          wait_output(segment_start[step + 1] + 100, "recovery at the next training word");
          check_status(1'b1, 4'hF);
        end
      end
    join
    finish_case();
    check_status(1'b1, 4'hF);
  endtask

  task automatic run_dark();
    int start;
    int length;
    int run_count;
    int reset_line;
    bit dark;
    load_case("dark");

    // the second stretch in which every bank is dark takes a bank reset
    run_count = 0;
    reset_line = -1;
    start = -1;
    for (int i = 1; i < stream_lines; i++) begin
      dark = 1'b1;
      for (int b = 0; b < BANK_COUNT; b++) begin
        if (stream_memory[b * STREAM_DEPTH + i][64]) begin
          dark = 1'b0;
        end
      end
      if (dark && start < 0) begin
        start = i;
      end
      if (!dark && start >= 0) begin
        length = i - start;
        run_count++;
        if (run_count == 2 && length >= 64) begin
          reset_line = length > 240 ? start + 200 : start + length / 2 - 10;
        end
        start = -1;
      end
    end
    if (reset_line < 0) begin
      fail("the dark case has no second dark stretch of 64 cycles");
      return;
    end

    power_up(1'b0);
    set_window();
    fork
      play_streams();
      begin
        while (line_index[0] < reset_line) begin
          @(posedge core_clk);
        end
        pulse_bank_reset(1, 6);
        check_status(1'b0, 4'b1101);
      end
    join
    finish_case();
    check_status(1'b0, 4'b1101);

    // a core reset while the channel is dark, then light with training
    load_case("dark_train");
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_cycles(40);
    set_window();
    play_streams();
    finish_case();
    check_status(1'b1, 4'hF);
  endtask

  task automatic run_config();
    int awaited;
    load_config_files();
    transmit_gap_percent = 30;
    receive_ready_percent = 60;
    for (int i = 0; i < config_out_count; i++) begin
      expected_words.push_back(config_out_memory[i][31:0]);
    end
    expected_seen = 0;
    compare_expected = 1'b1;
    watchdog_limit = 40 * config_in_count + 4000;
    power_up(1'b1);
    while ((transmit_queue.size() > 0 || expected_words.size() > 0) && cycle < watchdog_limit - 1000) begin
      @(posedge core_clk);
    end
    wait_cycles(100);
    if (expected_words.size() > 0 || transmit_queue.size() > 0) begin
      fail($sformatf("%0d of %0d response words seen, %0d request words not accepted",
                     expected_seen, config_out_count, transmit_queue.size()));
    end
    compare_expected = 1'b0;
    $display("configuration case: %0d request and %0d response words", config_in_count, expected_seen);
    watchdog_limit = cycle + 64'd4000;

    // requests offered through a core reset are taken only after it
    assert_core_reset();
    wait_cycles(RESET_GRACE + 2);
    awaited = responses_completed + 1;
    send_request(OP_READ, REG_ID, 1, no_payload);
    wait_cycles(20);
    release_core_reset();
    receive_response(OP_READ, REG_ID, 1, awaited);
    if (response_status != STATUS_OK || response_data.size() != 1 || response_data[0] !== ID_VALUE) begin
      fail("ID read after the core reset");
    end
  endtask

  // registers as an idle channel leaves them, with no training, estimate or slip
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

  function automatic void expect_response(logic [1:0] op, int address, logic [7:0] status, logic [31:0] data [$]);
    logic [31:0] words [$];
    words.push_back({MARKER, op, 6'(address), 8'(data.size()), status});
    foreach (data[i]) begin
      words.push_back(data[i]);
    end
    words.push_back(crc32(words));
    foreach (words[i]) begin
      expected_words.push_back(words[i]);
    end
  endfunction

  // a packet goes to the transmitter, and the response that it asks for to the checker
  function automatic void stream_packet(logic [1:0] op, int address, int length, logic [31:0] payload [$], bit corrupt);
    logic [31:0] words [$];
    logic [31:0] data [$];
    logic [7:0] status;
    bit read_only;
    bit bad_value;
    words.push_back(header_word(op, address, length));
    foreach (payload[i]) begin
      words.push_back(payload[i]);
    end
    words.push_back(crc32(words) ^ (corrupt ? 32'h0000_0100 : 32'h0));
    foreach (words[i]) begin
      transmit_queue.push_back(words[i]);
    end

    read_only = 1'b0;
    bad_value = 1'b0;
    if (corrupt) begin
      status = STATUS_BAD_CRC;
    end else if (op != OP_READ && op != OP_WRITE) begin
      status = STATUS_BAD_OP;
    end else if (address + length > REGISTER_COUNT) begin
      status = STATUS_BAD_ADDRESS;
    end else if (op == OP_READ) begin
      status = STATUS_OK;
      for (int i = 0; i < length; i++) begin
        data.push_back(shadow[address + i]);
      end
    end else begin
      for (int i = 0; i < length; i++) begin
        read_only |= !writable(address + i);
        bad_value |= !value_good(address + i, payload[i]);
      end
      status = read_only ? STATUS_READ_ONLY : (bad_value ? STATUS_BAD_VALUE : STATUS_OK);
      if (status == STATUS_OK) begin
        for (int i = 0; i < length; i++) begin
          shadow[address + i] = payload[i] & (address + i == REG_CONTROL ? 32'h3 : 32'h3F);
        end
      end
    end
    expect_response(op, address, status, data);
  endfunction

  function automatic void stream_random_packet();
    logic [31:0] payload [$];
    logic [1:0] op;
    int draw;
    int address;
    int length;
    int register;
    logic [31:0] word;
    draw = int'(next_random(stream_random) % 100);
    address = int'(next_random(stream_random) % REGISTER_COUNT);
    length = 1 + int'(next_random(stream_random) % (REGISTER_COUNT - address));
    if (draw < 30) begin
      stream_packet(OP_READ, address, length, payload, 1'b0);
    end else if (draw < 60) begin
      // writes stay on CONTROL and WINDOW or on the delays, and one in six is corrupted
      address = STREAM_WRITES[next_random(stream_random) % 6];
      length = 1 + int'(next_random(stream_random) % (address < REG_DELAY ? 3 - address : REG_MEASURED - address));
      for (int i = 0; i < length; i++) begin
        register = address + i;
        word = next_random(stream_random);
        payload.push_back(register == REG_CONTROL ? word : (register == REG_WINDOW ? 6 + word % 5 : word % 64));
      end
      stream_packet(OP_WRITE, address, length, payload, draw >= 55);
    end else if (draw < 65) begin
      op = draw % 2 == 0 ? 2'b00 : 2'b11;
      stream_packet(op, address, length, payload, 1'b0);
    end else if (draw < 70) begin
      address = REGISTER_COUNT - length + 1 + int'(next_random(stream_random) % (64 - REGISTER_COUNT + length - 1));
      op = draw % 2 == 0 ? OP_READ : OP_WRITE;
      for (int i = 0; op == OP_WRITE && i < length; i++) begin
        payload.push_back(next_random(stream_random) % 8);
      end
      stream_packet(op, address, length, payload, 1'b0);
    end else if (draw < 75) begin
      address = STREAM_READ_ONLY[next_random(stream_random) % 4];
      length = 1 + int'(next_random(stream_random) % (REGISTER_COUNT - address));
      for (int i = 0; i < length; i++) begin
        payload.push_back(next_random(stream_random) % 8);
      end
      stream_packet(OP_WRITE, address, length, payload, 1'b0);
    end else if (draw < 80) begin
      address = draw % 2 == 0 ? REG_WINDOW : REG_DELAY + int'(next_random(stream_random) % 4);
      word = next_random(stream_random);
      payload.push_back(address == REG_WINDOW ? (word[0] ? 11 + word % 64 : word % 6) : 64 + word % 1000);
      stream_packet(OP_WRITE, address, 1, payload, 1'b0);
    end else if (draw < 88) begin
      op = 2'(next_random(stream_random));
      length = draw % 2 == 0 ? 0 : 17 + int'(next_random(stream_random) % 239);
      transmit_queue.push_back(header_word(op, address, length));
      expect_response(op, address, STATUS_BAD_LENGTH, payload);
    end else begin
      for (int i = 0; i <= draw % 3; i++) begin
        word = next_random(stream_random);
        transmit_queue.push_back(good_header(word) ? word ^ 32'h1 : word);
      end
    end
  endfunction

  task automatic stream_phase(string name, int packets, bit in_toggle, bit out_toggle, int gap_percent, int ready_percent);
    longint limit;
    int words;
    transmit_toggle = in_toggle;
    receive_toggle = out_toggle;
    transmit_gap_percent = gap_percent;
    receive_ready_percent = ready_percent;
    expected_seen = 0;
    compare_expected = 1'b1;
    for (int i = 0; i < packets; i++) begin
      stream_random_packet();
    end
    words = transmit_queue.size();
    limit = cycle + 64'd40 * longint'(words + expected_words.size()) + 64'd200;
    watchdog_limit = limit + 64'd1000;
    while ((transmit_queue.size() > 0 || expected_words.size() > 0) && cycle < limit) begin
      @(posedge core_clk);
    end
    wait_cycles(20);
    if (transmit_queue.size() > 0 || expected_words.size() > 0) begin
      fail($sformatf("%s: %0d request words not accepted, %0d response words not seen", name,
                     transmit_queue.size(), expected_words.size()));
    end
    $display("stream %s: %0d packets, %0d request and %0d response words", name, packets, words, expected_seen);
    compare_expected = 1'b0;
  endtask

  task automatic wait_stream_idle();
    while (transmit_queue.size() > 0 || expected_words.size() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(10);
  endtask

  // the stream under toggling and random valid and ready, at full rate, and
  // through core resets with words in both buffers
  task automatic run_cfgstream();
    logic [31:0] payload [$];
    longint latency;
    stream_random = seed_state(seed, 3);
    reset_shadow();
    stream_phase("toggle", STREAM_PACKETS, 1'b1, 1'b1, 0, 100);
    stream_phase("back to back, ready toggling", STREAM_PACKETS, 1'b0, 1'b1, 0, 100);
    stream_phase("valid toggling, ready high", STREAM_PACKETS / 2, 1'b1, 1'b0, 0, 100);
    stream_phase("random", STREAM_PACKETS, 1'b0, 1'b0, 40, 50);
    stream_phase("full rate", STREAM_PACKETS, 1'b0, 1'b0, 0, 100);

    // latency of a lone read with the output idle
    watchdog_limit = cycle + 64'd4000;
    first_response_cycle = -1;
    compare_expected = 1'b1;
    stream_packet(OP_READ, REG_ID, 1, payload, 1'b0);
    wait_stream_idle();
    compare_expected = 1'b0;
    latency = first_response_cycle - last_request_cycle;
    $display("configuration latency %0d cycles, a request's last word to its response's first", latency);
    if (latency != CONFIG_LATENCY) begin
      fail($sformatf("configuration latency %0d cycles, expected %0d", latency, CONFIG_LATENCY));
    end

    // a response held at the output through a core reset leaves nothing behind
    receive_ready_percent = 0;
    stream_packet(OP_READ, REG_DELAY, 4, payload, 1'b0);
    wait_cycles(20);
    assert_core_reset();
    wait_cycles(RESET_GRACE + 2);
    expected_words.delete();
    reset_shadow();
    release_core_reset();
    receive_ready_percent = 100;
    compare_expected = 1'b1;
    stream_packet(OP_READ, REG_CONTROL, 2, payload, 1'b0);
    wait_stream_idle();
    compare_expected = 1'b0;

    // a core reset in mid-payload, where every payload word is a read header,
    // so a word caught in the input buffer would start a packet after the reset
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      payload.push_back(header_word(OP_READ, REG_ID, 1));
    end
    stream_packet(OP_WRITE, 0, REGISTER_COUNT, payload, 1'b0);
    stream_packet(OP_WRITE, 0, REGISTER_COUNT, payload, 1'b0);
    while (transmit_queue.size() > 30) begin
      @(posedge core_clk);
    end
    assert_core_reset();
    wait_cycles(RESET_GRACE + 2);
    transmit_queue.delete();
    expected_words.delete();
    reset_shadow();
    release_core_reset();
    payload.delete();
    compare_expected = 1'b1;
    stream_packet(OP_READ, REG_ID, 3, payload, 1'b0);
    wait_stream_idle();
    compare_expected = 1'b0;
  endtask

  task automatic run_delay();
    logic [31:0] measured [BANK_COUNT];
    logic [31:0] changed;
    load_case("resets");
    if (segment_count < 6 || training_count[0] < 6 || training_count[1] < 6 || training_count[2] < 6 || training_count[3] < 6) begin
      fail("the delay run needs six segments");
      return;
    end
    power_up(1'b0);
    set_window();
    fork
      play_streams();
      begin
        wait_output(segment_start[1] + 100, "traffic aligned");
        check_status(1'b1, 4'hF);
        read_registers(REG_MEASURED, BANK_COUNT);
        for (int b = 0; b < BANK_COUNT; b++) begin
          measured[b] = response_data[b];
        end
        read_registers(REG_DELAY, BANK_COUNT);
        for (int b = 0; b < BANK_COUNT; b++) begin
          if (response_data[b] !== measured[b]) begin
            fail($sformatf("DELAY%0d is %0d, MEASURED%0d is %0d with auto_align set", b, response_data[b], b, measured[b]));
          end
        end

        // a changed delay moves bank 1 by a cycle
        changed = measured[1] < 63 ? measured[1] + 1 : measured[1] - 1;
        write_register(REG_DELAY + 1, changed, STATUS_OK);
        note_invalidation("a change of DELAY1");
        wait_cycles(150);
        check_status(1'b0, 4'hF);
        write_register(REG_DELAY + 1, measured[1], STATUS_OK);
        note_invalidation("a change of DELAY1");
        read_registers(REG_DELAY + 1, 1);
        if (response_data[0] !== measured[1]) begin
          fail($sformatf("DELAY1 reads %0d after writing %0d", response_data[0], measured[1]));
        end

        // refused and unchanged writes keep the output going
        wait_output(segment_start[2] + 200, "recovery at the next training word");
        write_register(REG_DELAY, 64, STATUS_BAD_VALUE);
        read_registers(REG_MEASURED, BANK_COUNT);
        for (int b = 0; b < BANK_COUNT; b++) begin
          measured[b] = response_data[b];
        end
        read_registers(REG_DELAY, BANK_COUNT);
        for (int b = 0; b < BANK_COUNT; b++) begin
          if (response_data[b] !== measured[b]) begin
            fail($sformatf("DELAY%0d is %0d after a refused write, MEASURED%0d is %0d", b, response_data[b], b, measured[b]));
          end
        end
        write_register(REG_DELAY + 2, measured[2], STATUS_OK);
        wait_cycles(100);
        check_status(1'b1, 4'hF);

        // a pause of eight cycles on bank 2's clock laps its elastic buffer once,
        // so the bank falls exactly eight words behind and sets its slip flag;
        // with auto_align clear the next training word is then read on three
        // banks only and must end the alignment
        write_register(REG_CONTROL, 32'h2, STATUS_OK);
        read_registers(REG_CONTROL, 1);
        if (response_data[0] !== 32'h2) begin
          fail($sformatf("CONTROL reads %08h after writing 2", response_data[0]));
        end
        suspend_until(segment_start[4], "a pause of bank 2's clock");
        phase_step[2] = phase_step[2] + 8.0 * period;
        wait_line(0, latest_training_line(3) + 150);
        if (eq_valid !== 1'b0) begin
          fail("eq_valid stayed high through a training word that bank 2 presented eight cycles late");
        end
        check_status(1'b0, 4'hF, 1'b0, 4'b0100);
        read_registers(REG_DELAY, 2 * BANK_COUNT);
        for (int b = 0; b < BANK_COUNT; b++) begin
          if (response_data[b] !== measured[b] || response_data[BANK_COUNT + b] !== measured[b] - (b == 2 ? 8 : 0)) begin
            fail($sformatf("with auto_align clear DELAY%0d is %0d and MEASURED%0d %0d, expected %0d and %0d", b,
                           response_data[b], b, response_data[BANK_COUNT + b], measured[b], measured[b] - (b == 2 ? 8 : 0)));
          end
        end
        write_register(REG_CONTROL, 32'h3, STATUS_OK);

        // a bank that misses its training word fails the measurement
        wait_line(2, training_line[2][4] - 60);
        pulse_bank_reset(2, 120);
        resume_floor = segment_start[5];
        wait_line(0, latest_training_line(4) + 150);
        check_status(1'b0, 4'b1011, 1'b1);
        read_registers(REG_DELAY, BANK_COUNT);
        for (int b = 0; b < BANK_COUNT; b++) begin
          if (response_data[b] !== measured[b]) begin
            fail($sformatf("DELAY%0d is %0d after a failed measurement, expected %0d", b, response_data[b], measured[b]));
          end
        end
        wait_output(segment_start[5] + 100, "training after a failed measurement");
        check_status(1'b1, 4'hF);
      end
    join
    finish_case();
    check_status(1'b1, 4'hF);
  endtask

  task automatic check_registers(int address, logic [31:0] expected [BANK_COUNT], string what);
    read_registers(address, BANK_COUNT);
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (response_data[b] !== expected[b]) begin
        fail($sformatf("%s: register %0d is %0d, expected %0d", what, address + b, response_data[b], expected[b]));
      end
    end
  endtask

  task automatic run_skew();
    logic [31:0] measured [BANK_COUNT];
    logic [31:0] widened [BANK_COUNT];
    int latest;
    int spread;
    load_case("resets");
    if (segment_count < 4) begin
      fail("the skew run needs four segments");
      return;
    end
    power_up(1'b0);
    set_window();
    fork
      play_streams();
      begin
        wait_output(segment_start[1] / 2, "traffic aligned");
        read_registers(REG_MEASURED, BANK_COUNT);
        latest = -1;
        spread = 0;
        for (int b = 0; b < BANK_COUNT; b++) begin
          measured[b] = response_data[b];
          if (measured[b] == 0 && latest < 0) begin
            latest = b;
          end
          if (int'(measured[b]) > spread) begin
            spread = int'(measured[b]);
          end
        end
        if (latest < 0 || spread > 62) begin
          fail($sformatf("MEASURED0 to 3 are %0d %0d %0d %0d", measured[0], measured[1], measured[2], measured[3]));
          latest = 0;
        end

        // the latest bank's stream stops until the spread is exactly 63
        for (int b = 0; b < BANK_COUNT; b++) begin
          widened[b] = b == latest ? 0 : measured[b] + 63 - spread;
        end
        suspend_until(segment_start[1], "a pause of the latest bank's stream");
        stream_hold[latest] = 63 - spread;
        wait_output(segment_start[1] + 100, "training at a spread of 63 cycles");
        check_status(1'b1, 4'hF);
        check_registers(REG_MEASURED, widened, "at a spread of 63 cycles");
        check_registers(REG_DELAY, widened, "at a spread of 63 cycles");

        // one more cycle fails the measurement and leaves the delays
        suspend_until(segment_start[3], "a spread of 64 cycles");
        stream_hold[latest] = 1;
        wait_line(0, latest_training_line(2) + 150);
        if (eq_valid !== 1'b0) begin
          fail("eq_valid high after a training word at a spread of 64 cycles");
        end
        check_status(1'b0, 4'hF, 1'b1);
        check_registers(REG_MEASURED, widened, "after a spread of 64 cycles");
        check_registers(REG_DELAY, widened, "after a spread of 64 cycles");

        // the other banks follow, so the spread returns to 63
        for (int b = 0; b < BANK_COUNT; b++) begin
          if (b != latest) begin
            stream_hold[b] = 1;
          end
        end
        wait_output(segment_start[3] + 100, "training back at a spread of 63 cycles");
        check_status(1'b1, 4'hF);
        check_registers(REG_MEASURED, widened, "back at a spread of 63 cycles");
      end
    join
    finish_case();
    check_status(1'b1, 4'hF);
  endtask

  task automatic run_retrain();
    int first;
    int second;
    load_case("spread");
    if (segment_count < 3) begin
      fail("the retrain run needs three segments");
      return;
    end

    // the two earliest banks at the second training word
    first = 0;
    for (int b = 1; b < BANK_COUNT; b++) begin
      if (training_line[b][1] < training_line[first][1]) begin
        first = b;
      end
    end
    second = -1;
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (b != first && (second < 0 || training_line[b][1] < training_line[second][1])) begin
        second = b;
      end
    end
    if (training_line[second][1] - training_line[first][1] < 40) begin
      fail("the retrain run needs 40 cycles between the first two training words");
      return;
    end

    power_up(1'b0);
    set_window();
    fork
      play_streams();
      begin
        wait_output(segment_start[1] / 2, "traffic aligned");
        check_status(1'b1, 4'hF);

        // a core reset between the first and the second bank's training word
        // discards the first arrival, so the measurement cannot complete. the
        // arrival is recorded about eight cycles after its word is driven, and
        // the reset with the restart of the elastic buffers takes about 25
        wait_line(first, training_line[first][1] + 10);
        resume_floor = segment_start[2];
        assert_core_reset();
        wait_cycles(RESET_GRACE + 2);
        release_core_reset();
        set_window();
        wait_line(0, latest_training_line(1) + 150);
        check_status(1'b0, 4'h0, 1'b1);
        read_registers(REG_DELAY, 2 * BANK_COUNT);
        for (int i = 0; i < 2 * BANK_COUNT; i++) begin
          if (response_data[i] !== 32'h0) begin
            fail($sformatf("register %0d is %0d after a measurement cut by the core reset", REG_DELAY + i, response_data[i]));
          end
        end

        wait_output(segment_start[2] + 100, "training after the core reset");
        check_status(1'b1, 4'hF);
      end
    join
    finish_case();
    check_status(1'b1, 4'hF);
    check_measured();
  endtask

  // WINDOW written in mid-traffic at the case's lines, each bank taking the value at
  // its next window and its next ramp start
  task automatic run_window();
    load_case("window");
    load_window_writes();
    if (write_count == 0) begin
      fail("the window run needs WINDOW writes");
      return;
    end
    power_up(1'b0);
    set_window();
    fork
      play_streams();
      begin
        for (int i = 0; i < write_count; i++) begin
          wait_line(0, write_line[i]);
          if (line_index[0] > write_line[i] + 1) begin
            fail($sformatf("WINDOW write %0d starts at line %0d, not %0d", i, line_index[0], write_line[i]));
          end
          write_register(REG_WINDOW, write_value[i], STATUS_OK);
        end
        read_registers(REG_WINDOW, 1);
        if (response_data[0] !== write_value[write_count - 1]) begin
          fail($sformatf("WINDOW reads %0d after writing %0d", response_data[0], write_value[write_count - 1]));
        end
      end
    join
    finish_case();
    check_status(1'b1, 4'hF);
    check_measured();
  endtask

  initial begin : control
    int value;
    real period_value;
    logic [31:0] check_words [$];

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if ($value$plusargs("period_ns=%f", period_value)) begin
      period = period_value;
    end
    if ($value$plusargs("phase0=%d", value)) begin
      phase[0] = real'(value) / 1000.0;
    end
    if ($value$plusargs("phase1=%d", value)) begin
      phase[1] = real'(value) / 1000.0;
    end
    if ($value$plusargs("phase2=%d", value)) begin
      phase[2] = real'(value) / 1000.0;
    end
    if ($value$plusargs("phase3=%d", value)) begin
      phase[3] = real'(value) / 1000.0;
    end
    drift_amplitude = period / 4.0;
    if ($value$plusargs("drift_ps=%d", value)) begin
      drift_amplitude = real'(value) / 1000.0;
    end
    if ($value$plusargs("slide_ps=%d", value)) begin
      slide_total = real'(value) / 1000.0;
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    $display("run %s: period %0.4f ns, bank phases %0.3f %0.3f %0.3f %0.3f ns, drift %0.3f ns, slide %0.3f ns, seed %0d",
             test_name, period, phase[0], phase[1], phase[2], phase[3], drift_amplitude, slide_total, seed);

    // the packet CRC against a known value
    check_words = {32'h3433_3231, 32'h3837_3635};
    if (crc32(check_words) !== 32'h9AE0_DAAF) begin
      fail("the bench's CRC-32 is wrong");
    end
    setup_done = 1'b1;

    case (test_name)
      "workload": begin
        run_traffic("workload");
        check_phases();
        report_figures();
      end
      "deskew": run_traffic("deskew");
      "wrap": run_traffic("wrap");
      "spread": run_traffic("spread");
      "retrain": run_retrain();
      "resets": run_resets();
      "dark": run_dark();
      "config": begin
        run_config();
        run_cfgstream();
      end
      "cfgstream": begin
        power_up(1'b0);
        run_cfgstream();
      end
      "delay": run_delay();
      "skew": run_skew();
      "window": run_window();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    wait_cycles(10);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
