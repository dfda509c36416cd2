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
  logic busy = 1'b0;
  int response_left = 0;
  logic cut_response = 1'b0;
  logic [29:0] expected_state = RESET_STATE;
  logic [BANKS*DELAY_BITS-1:0] delay_last = '0;
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic [159:0] line;
  logic [159:0] noise;
  int ready_cycles = 0;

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

  // drive on the falling edge, so that cfg_in_ready and train_update agree
  always @(negedge clk) begin
    cycle++;

    // checks of the cycle that has just begun
    if (rst_n && !in_reset_last) begin
      if (state_now() !== expected_state) begin
        fail($sformatf("registers %h, expected %h", state_now(), expected_state));
      end
      if (delay_changed !== (delay != delay_last)) begin
        fail($sformatf("delay_changed %b with delay %h after %h", delay_changed, delay, delay_last));
      end
      if (busy && cfg_in_ready !== 1'b0) begin
        fail("cfg_in_ready high while a response is owed");
      end
      if (!busy && ready_cycles > 0 && cfg_in_ready !== 1'b1) begin
        fail("cfg_in_ready low with no response owed");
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
      busy = 1'b0;
      cut_response = 1'b0;
    end
    if (!rst_n) begin
      ready_cycles = 0;
    end else begin
      ready_cycles++;
    end

    // request side
    line = next_request < request_count ? requests[next_request] : '0;
    if (next_request < request_count && line[RESET_BEFORE] && rst_n && cfg_in_ready && !busy) begin
      requests[next_request][RESET_BEFORE] = 1'b0;
      reset_wanted = 1'b1;
    end
    cfg_in_valid = rst_n && !reset_wanted && !line[RESET_BEFORE]
                && next_request < request_count && $urandom_range(99, 0) >= gap_percent;
    if (cfg_in_valid) begin
      cfg_in_data = line[31:0];
      train_delay = line[111:88];
      {skew_error, slip, trained, aligned} = line[121:112];
      measured = line[151:128];
      phase = phases[next_request];
    end else begin
      noise = {$urandom, $urandom, $urandom, $urandom, $urandom};
      cfg_in_data = noise[31:0];
      train_delay = noise[55:32];
      {skew_error, slip, trained, aligned} = noise[65:56];
      measured = noise[89:66];
      phase = noise[153:90];
    end
    train_update = cfg_in_valid && cfg_in_ready && line[TRAIN];

    // response side
    cfg_out_ready = $urandom_range(99, 0) >= stall_percent;
  end

  always @(posedge clk) begin
    in_reset_last <= !rst_n;

    if (rst_n && cfg_in_valid && cfg_in_ready) begin
      expected_state <= line[61:32];
      if (line[ANSWERED]) begin
        busy <= 1'b1;
        response_left <= 0;
        cut_response <= line[RESET_IN_RESPONSE];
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
      if (!busy) begin
        fail("response word with no request");
      end else if (response_left == 0) begin
        if (cut_response) begin
          reset_wanted <= 1'b1;
        end else begin
          response_left <= int'(cfg_out_data[15:8]) + 1;
        end
      end else if (response_left == 1) begin
        busy <= 1'b0;
        response_left <= 0;
      end else begin
        response_left <= response_left - 1;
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
                                        && !busy && reset_left == 0)) begin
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
