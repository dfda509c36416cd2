module cpnc_latency_monitor
  import cpnc_pkg::*;
(
  input logic                        core_clk,
  input logic [BANKS-1:0]            bank_clk,
  input logic [BANKS-1:0][2:0]       write_pointer,
  input logic [BANKS-1:0][2:0]       read_pointer,
  input logic [BANKS-1:0][2:0]       fill,
  input logic [BANKS-1:0]            reading,
  input logic [BANKS-1:0][7:0]       entry_valid,
  input logic [BANKS-1:0]            raw_valid,
  input logic [BANKS-1:0]            raw_train,
  input logic [BANKS*DELAY_BITS-1:0] delay,
  input logic                        eq_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 8;
  localparam int FILLS = 8;
  localparam int LOWEST = 16;
  localparam int SPAN = 16;
  localparam int REPORT_LIMIT = 10;

  // launch edge of each entry's word: the input register takes a word one bank edge after its
  // launch, and the entry takes it one edge later
  real bank_edge [BANKS];
  real input_launch [BANKS];
  real entry_launch [BANKS][ENTRIES];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always @(posedge bank_clk[b]) begin
      entry_launch[b][write_pointer[b]] <= bank_edge[b];
      bank_edge[b] <= $realtime;
    end
  end

  // read side, taken before the edge's own updates as the read register takes it
  longint edge_count = 0;
  real edge_time = 0.0;
  real first_edge_time = 0.0;
  real period = 0.0;
  bit read_now [BANKS];
  real read_launch [BANKS];
  int read_fill [BANKS];
  longint start_edge [BANKS] = '{default: -1};
  real start_launch [BANKS];

  always @(posedge core_clk) begin
    edge_count++;
    edge_time = $realtime;
    if (edge_count == 1) begin
      first_edge_time = edge_time;
    end else begin
      period = (edge_time - first_edge_time) / real'(edge_count - 1);
    end
    for (int b = 0; b < BANKS; b++) begin
      read_now[b] = reading[b] & entry_valid[b][read_pointer[b]];
      read_launch[b] = entry_launch[b][read_pointer[b]];
      read_fill[b] = int'(fill[b]);
      if (reading[b] && start_edge[b] < 0) begin
        start_edge[b] = edge_count;
        start_launch[b] = read_launch[b];
      end
    end
  end

  // words from each bank's first training word on, in read order
  longint train_edge [BANKS] = '{default: -1};
  real train_launch [BANKS];
  int train_fill [BANKS];
  longint word_edge [BANKS][$];
  real word_launch [BANKS][$];
  int word_fill [BANKS][$];
  int read_errors = 0;

  // port side
  bit started = 1'b0;
  int pipeline = 0;
  int pipeline_errors = 0;
  int port_errors = 0;
  longint port_words = 0;
  longint first_output_edge = -1;
  longint last_output_edge = -1;

  // figures per bank, as port latency less the bank's delay
  longint words [BANKS] = '{default: 0};
  int most [BANKS] = '{default: -1000};
  int least [BANKS] = '{default: 1000};
  real most_exact [BANKS] = '{default: -1000.0};
  real least_exact [BANKS] = '{default: 1000.0};
  int fill_most [BANKS] = '{default: -1};
  int fill_least [BANKS] = '{default: FILLS};
  longint most_edge [BANKS];
  real most_launch [BANKS];
  int most_fill [BANKS];
  longint counts [BANKS][FILLS][SPAN];
  int outside = 0;

  function automatic int bank_delay(int b);
    return int'(delay[b*DELAY_BITS +: DELAY_BITS]);
  endfunction

  // bank clock edge against the core clock edges, which fall on whole periods
  function automatic real phase_ps(real moment);
    return 1000.0 * (moment - period * $floor(moment / period));
  endfunction

  // the testbench's rounding of a latency in cycles
  function automatic int whole_cycles(real span);
    return int'($ceil(span / period - 0.001));
  endfunction

  function automatic void port_error(string message);
    port_errors++;
    if (port_errors <= REPORT_LIMIT) begin
      $display("LATENCY error at edge %0d: %s", edge_count, message);
    end
  endfunction

  function automatic void take_word(int b);
    real launch;
    int fill_value;
    int cycles;
    real exact;
    void'(word_edge[b].pop_front());
    launch = word_launch[b].pop_front();
    fill_value = word_fill[b].pop_front();
    exact = (edge_time - launch) / period - real'(bank_delay(b));
    cycles = whole_cycles(edge_time - launch) - bank_delay(b);
    words[b]++;
    if (cycles > most[b]) begin
      most[b] = cycles;
      most_edge[b] = edge_count;
      most_launch[b] = launch;
      most_fill[b] = fill_value;
    end
    if (cycles < least[b]) begin
      least[b] = cycles;
    end
    if (exact > most_exact[b]) begin
      most_exact[b] = exact;
    end
    if (exact < least_exact[b]) begin
      least_exact[b] = exact;
    end
    if (fill_value > fill_most[b]) begin
      fill_most[b] = fill_value;
    end
    if (fill_value < fill_least[b]) begin
      fill_least[b] = fill_value;
    end
    if (cycles >= LOWEST && cycles < LOWEST + SPAN) begin
      counts[b][fill_value][cycles - LOWEST]++;
    end else begin
      outside++;
    end
  endfunction

  // the first valid output is the training word of every bank, which fixes the core pipeline
  // from the read register to eq_data; it must be the same for all four banks
  function automatic void start_output();
    int latest;
    int bank_pipeline;
    started = 1'b1;
    first_output_edge = edge_count;
    latest = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (train_edge[b] < 0) begin
        port_error($sformatf("output before bank %0d read its training word", b));
        return;
      end
      bank_pipeline = int'(edge_count - train_edge[b]) - bank_delay(b);
      if (b == 0) begin
        pipeline = bank_pipeline;
      end else if (bank_pipeline != pipeline) begin
        pipeline_errors++;
      end
      if (train_launch[b] > train_launch[latest]) begin
        latest = b;
      end
      $display("LATENCY train bank %0d launch %0.3f read_edge %0d fill %0d delay %0d pipeline %0d cycles %0d",
               b, train_launch[b], train_edge[b], train_fill[b], bank_delay(b), bank_pipeline,
               whole_cycles(edge_time - train_launch[b]) - bank_delay(b));
    end
    $display("LATENCY first_word bank %0d cycles %0d output %0.3f period %0.5f",
             latest, whole_cycles(edge_time - train_launch[latest]), edge_time, period);
  endfunction

  // a word leaves when its pipeline and delay have passed, and eq_valid must then show
  // exactly whether all four banks had a word leaving
  function automatic void check_port();
    bit due [BANKS];
    bit all_due;
    all_due = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      while (word_edge[b].size() > 0 && word_edge[b][0] + pipeline + bank_delay(b) < edge_count) begin
        port_error($sformatf("bank %0d word read at edge %0d never left", b, word_edge[b][0]));
        void'(word_edge[b].pop_front());
        void'(word_launch[b].pop_front());
        void'(word_fill[b].pop_front());
      end
      due[b] = word_edge[b].size() > 0 && word_edge[b][0] + pipeline + bank_delay(b) == edge_count;
      all_due &= due[b];
    end
    if ((eq_valid === 1'b1) != all_due) begin
      port_error($sformatf("eq_valid %b where the banks' words due are %b%b%b%b", eq_valid,
                           due[3], due[2], due[1], due[0]));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (due[b] && all_due && eq_valid === 1'b1) begin
        take_word(b);
      end else if (due[b]) begin
        void'(word_edge[b].pop_front());
        void'(word_launch[b].pop_front());
        void'(word_fill[b].pop_front());
      end
    end
    if (eq_valid === 1'b1) begin
      port_words++;
      last_output_edge = edge_count;
    end
  endfunction

  // sampled at the falling edge, as the testbench samples eq_valid
  always @(negedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_now[b] !== (raw_valid[b] === 1'b1)) begin
        read_errors++;
      end
      if (read_now[b] && raw_train[b] === 1'b1 && train_edge[b] < 0) begin
        train_edge[b] = edge_count;
        train_launch[b] = read_launch[b];
        train_fill[b] = read_fill[b];
      end
      if (read_now[b] && train_edge[b] >= 0) begin
        word_edge[b].push_back(edge_count);
        word_launch[b].push_back(read_launch[b]);
        word_fill[b].push_back(read_fill[b]);
      end
    end
    if (!started && eq_valid === 1'b1) begin
      start_output();
    end
    if (started) begin
      check_port();
    end
  end

  final begin
    int largest;
    largest = -1000;
    if (!started) begin
      $display("LATENCY error: no valid output word");
    end
    for (int b = 0; b < BANKS; b++) begin
      if (start_edge[b] >= 0) begin
        $display("LATENCY start bank %0d edge %0d launch %0.3f phase_ps %0.1f", b, start_edge[b], start_launch[b],
                 phase_ps(start_launch[b]));
      end
      $display("LATENCY bank %0d words %0d delay %0d fill %0d %0d cycles %0d %0d exact %0.4f %0.4f",
               b, words[b], bank_delay(b), fill_least[b], fill_most[b], least[b], most[b],
               least_exact[b], most_exact[b]);
      if (words[b] > 0) begin
        $display("LATENCY worst bank %0d cycles %0d launch %0.3f phase_ps %0.1f output_edge %0d fill %0d",
                 b, most[b], most_launch[b], phase_ps(most_launch[b]), most_edge[b], most_fill[b]);
      end
      for (int f = 0; f < FILLS; f++) begin
        for (int c = 0; c < SPAN; c++) begin
          if (counts[b][f][c] > 0) begin
            $display("LATENCY count bank %0d fill %0d cycles %0d words %0d", b, f, LOWEST + c, counts[b][f][c]);
          end
        end
      end
      if (most[b] > largest) begin
        largest = most[b];
      end
    end
    $display("LATENCY check pipeline %0d first_output %0d last_output %0d port_words %0d read_errors %0d pipeline_errors %0d port_errors %0d outside %0d",
             pipeline, first_output_edge, last_output_edge, port_words, read_errors, pipeline_errors, port_errors,
             outside);
    $display("LATENCY largest %0d", largest);
  end

endmodule

// one instance in the top for all four banks, so the RTL and the locked testbench stay as they are
bind cpnc cpnc_latency_monitor u_latency_monitor (
  .core_clk      (core_clk),
  .bank_clk      ({bank_clk3, bank_clk2, bank_clk1, bank_clk0}),
  .write_pointer ({u_bank3.u_capture.write_pointer, u_bank2.u_capture.write_pointer,
                   u_bank1.u_capture.write_pointer, u_bank0.u_capture.write_pointer}),
  .read_pointer  ({u_bank3.u_capture.read_pointer, u_bank2.u_capture.read_pointer,
                   u_bank1.u_capture.read_pointer, u_bank0.u_capture.read_pointer}),
  .fill          ({u_bank3.u_capture.fill, u_bank2.u_capture.fill,
                   u_bank1.u_capture.fill, u_bank0.u_capture.fill}),
  .reading       ({u_bank3.u_capture.reading, u_bank2.u_capture.reading,
                   u_bank1.u_capture.reading, u_bank0.u_capture.reading}),
  .entry_valid   ({u_bank3.u_capture.entry_valid, u_bank2.u_capture.entry_valid,
                   u_bank1.u_capture.entry_valid, u_bank0.u_capture.entry_valid}),
  .raw_valid     (raw_valid),
  .raw_train     (raw_train),
  .delay         (delay),
  .eq_valid      (eq_valid)
);
