`timescale 1ns / 1ps

module cpnc_config_tb;
  import cpnc_pkg::*;

  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_RESPONSES = 4096;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int RESET_CYCLES = 3;
  localparam logic [29:0] RESET_STATE = {24'd0, 4'd6, 2'b11};

  localparam int TRAIN = 62;
  localparam int RESET_BEFORE = 63;
  localparam int RESET_IN_RESPONSE = 64;
  localparam int ANSWERED = 65;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b0;
  logic auto_align;
  logic tone_enable;
  logic [WINDOW_LOG2_BITS-1:0] window_log2;
  logic [BANKS*DELAY_BITS-1:0] delay;
  logic delay_changed;
  logic train_update = 1'b0;
  logic [BANKS*DELAY_BITS-1:0] train_delay = '0;
  logic aligned = 1'b0;
  logic [BANKS-1:0] trained = '0;
  logic [BANKS-1:0] slip = '0;
  logic skew_error = 1'b0;
  logic [BANKS*DELAY_BITS-1:0] measured = '0;
  logic [BANKS*PHASE_BITS-1:0] phase = '0;

  cpnc_config dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .auto_align    (auto_align),
    .tone_enable   (tone_enable),
    .window_log2   (window_log2),
    .delay         (delay),
    .delay_changed (delay_changed),
    .train_update  (train_update),
    .train_delay   (train_delay),
    .aligned       (aligned),
    .trained       (trained),
    .slip          (slip),
    .skew_error    (skew_error),
    .measured      (measured),
    .phase         (phase)
  );

  always #0.5 clk = ~clk;

  // vectors
  logic [159:0] requests [MAX_REQUESTS];
  logic [63:0] phases [MAX_REQUESTS];
  logic [31:0] responses [MAX_RESPONSES];
  logic [31:0] counts [2];
  int request_count;
  int response_count;

  // stimulus and checks
  int seed;
  int gap_percent;
  int stall_percent;
  int errors = 0;
  int cycle = 0;
  int next_request = 0;
  int next_response = 0;
  int reset_left = RESET_CYCLES;
  logic reset_wanted = 1'b0;
  logic in_reset_last = 1'b1;
  logic cut_response = 1'b0;
  int cut_header = -1;
  logic [29:0] expected_state = RESET_STATE;
  logic [BANKS*DELAY_BITS-1:0] delay_last = '0;
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic [159:0] line;
  logic [159:0] taken;
  logic [159:0] noise;

  // port model: the parser takes a word in the cycle after the port accepts
  // it, or once it is ready again, and hands each response word to a
  // two-word output buffer from the second cycle after the packet's end
  int accepted [$];
  logic started = 1'b0;
  logic parser_ready = 1'b0;
  int handover_wait = 0;
  int handover_left = 0;
  int buffered = 0;
  int next_answer = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 25;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    void'($urandom(seed));
  end

  function automatic logic [29:0] state_now();
    return {delay, window_log2, tone_enable, auto_align};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // drive on the falling edge; the status and training inputs of a word go
  // with the cycle in which the parser takes it
  always @(negedge clk) begin
    cycle++;

    // checks of the cycle that has just begun
    if (rst_n && !in_reset_last && started) begin
      if (state_now() !== expected_state) begin
        fail($sformatf("registers %h, expected %h", state_now(), expected_state));
      end
      if (delay_changed !== (delay != delay_last)) begin
        fail($sformatf("delay_changed %b with delay %h after %h", delay_changed, delay, delay_last));
      end
      if (cfg_in_ready !== parser_ready) begin
        fail($sformatf("cfg_in_ready %b, expected %b", cfg_in_ready, parser_ready));
      end
      if (cfg_out_valid !== (buffered > 0)) begin
        fail($sformatf("cfg_out_valid %b with %0d response words buffered", cfg_out_valid, buffered));
      end
      if (held_valid && (cfg_out_valid !== 1'b1 || cfg_out_data !== held_data)) begin
        fail("response word dropped or changed before it was accepted");
      end
    end
    if (!rst_n && in_reset_last && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)) begin
      fail("cfg_in_ready or cfg_out_valid high during the core reset");
    end
    delay_last = delay;

    // core reset
    if (reset_left > 0) begin
      reset_left--;
      rst_n = reset_left == 0 && !reset_wanted;
    end else if (reset_wanted) begin
      reset_wanted = 1'b0;
      reset_left = RESET_CYCLES;
      rst_n = 1'b0;
      expected_state = RESET_STATE;
      cut_response = 1'b0;
    end

    // request side; a packet whose response a reset cuts is followed by
    // nothing until that reset, and a reset before a word waits until the
    // unit is idle
    line = next_request < request_count ? requests[next_request] : '0;
    if (next_request < request_count && line[RESET_BEFORE] && rst_n && started && parser_ready
        && accepted.size() == 0 && handover_left == 0 && buffered == 0) begin
      requests[next_request][RESET_BEFORE] = 1'b0;
      reset_wanted = 1'b1;
    end
    cfg_in_valid = rst_n && !reset_wanted && !cut_response && !line[RESET_BEFORE]
                && next_request < request_count && $urandom_range(99, 0) >= gap_percent;
    if (cfg_in_valid) begin
      cfg_in_data = line[31:0];
    end else begin
      cfg_in_data = $urandom;
    end

    // inputs of the word that the parser takes in this cycle
    if (rst_n && parser_ready && accepted.size() > 0) begin
      taken = requests[accepted[0]];
      train_delay = taken[111:88];
      {skew_error, slip, trained, aligned} = taken[121:112];
      measured = taken[151:128];
      phase = phases[accepted[0]];
      train_update = taken[TRAIN];
    end else begin
      noise = {$urandom, $urandom, $urandom, $urandom, $urandom};
      train_delay = noise[55:32];
      {skew_error, slip, trained, aligned} = noise[65:56];
      measured = noise[89:66];
      phase = noise[153:90];
      train_update = 1'b0;
    end

    // response side
    cfg_out_ready = $urandom_range(99, 0) >= stall_percent;
  end

  always @(posedge clk) begin
    int words;
    logic take;
    logic handed;
    in_reset_last <= !rst_n;

    if (rst_n && cfg_in_valid && cfg_in_ready) begin
      if (line[RESET_IN_RESPONSE]) begin
        cut_response <= 1'b1;
      end
      next_request <= next_request + 1;
    end

    held_valid <= rst_n && cfg_out_valid && !cfg_out_ready;
    held_data <= cfg_out_data;

    if (rst_n && cfg_out_valid && cfg_out_ready) begin
      if (next_response >= response_count) begin
        fail($sformatf("response word %h beyond the expected ones", cfg_out_data));
      end else if (cfg_out_data !== responses[next_response]) begin
        fail($sformatf("response word %0d is %h, expected %h", next_response, cfg_out_data,
                       responses[next_response]));
      end
      next_response <= next_response + 1;
      if (cut_response && next_response == cut_header) begin
        reset_wanted <= 1'b1;
      end
    end

    // port model, from what the unit showed in the cycle that ends here
    if (!rst_n) begin
      accepted.delete();
      started = 1'b0;
      parser_ready = 1'b0;
      handover_left = 0;
      buffered = 0;
      cut_header = -1;
    end else if (!started) begin
      started = 1'b1;
      parser_ready = 1'b1;
    end else begin
      take = parser_ready && accepted.size() > 0;
      if (take) begin
        taken = requests[accepted.pop_front()];
        expected_state <= taken[61:32];
        if (taken[ANSWERED]) begin
          if (next_answer >= response_count) begin
            fail("a packet ends with no response left in the vectors");
            words = 2;
          end else begin
            words = int'(responses[next_answer][15:8]) + 2;
          end
          if (taken[RESET_IN_RESPONSE]) begin
            cut_header = next_answer;
          end
          next_answer += taken[RESET_IN_RESPONSE] ? 1 : words;
          parser_ready = 1'b0;
          handover_wait = 2;
          handover_left = words;
        end
      end
      handed = handover_left > 0 && handover_wait == 0 && buffered < 2;
      if (handover_wait > 0) begin
        handover_wait--;
      end
      if (handed) begin
        handover_left--;
        parser_ready = handover_left == 0;
      end
      buffered += int'(handed) - int'(cfg_out_valid && cfg_out_ready);
      if (cfg_in_valid && cfg_in_ready) begin
        accepted.push_back(next_request);
      end
    end
  end

  // vectors, and the end of the run
  initial begin
    counts[0] = '0;
    counts[1] = '0;
    $readmemh("tests/cases/unit_config/requests.hex", requests);
    $readmemh("tests/cases/unit_config/phase.hex", phases);
    $readmemh("tests/cases/unit_config/responses.hex", responses);
    $readmemh("tests/cases/unit_config/counts.hex", counts);
    request_count = int'(counts[0]);
    response_count = int'(counts[1]);
    if (request_count == 0 || response_count == 0) begin
      fail("no vectors read");
    end
    while (cycle < WATCHDOG_CYCLES && !(next_request == request_count && next_response == response_count
                                        && accepted.size() == 0 && reset_left == 0)) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d of %0d request words and %0d of %0d response words after %0d cycles",
                     next_request, request_count, next_response, response_count, cycle));
    end
    if (errors != 0) begin
      $error("%0d checks failed", errors);
    end else begin
      $display("%0d request words, %0d response words, %0d cycles", request_count, response_count, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
