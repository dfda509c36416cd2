module cpnc_latency_monitor
  import cpnc_pkg::*;
(
  input logic                        core_clk,
  input logic [BANKS-1:0]            bank_clk,
  input logic [BANKS-1:0][2:0]       write_pointer,
  input logic [BANKS-1:0][2:0]       read_pointer,
  input logic [BANKS-1:0][2:0]       fill,
  input logic [BANKS-1:0]            reading,
  input logic [BANKS-1:0]            running,
  input logic [BANKS-1:0]            hold,
  input logic [BANKS-1:0]            slip,
  input logic [BANKS-1:0][7:0]       entry_valid,
  input logic [BANKS-1:0]            raw_valid,
  input logic [BANKS-1:0]            raw_train,
  input logic [BANKS*DELAY_BITS-1:0] delay,
  input logic [BANKS-1:0]            out_valid,
  input logic                        eq_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 8;
  localparam int FILLS = 8;
  localparam int LOWEST = 16;
  localparam int SPAN = 16;
  localparam int REPORT_LIMIT = 10;
  localparam int ALIGN_REPORT_LIMIT = 40;

  // a word read this many edges ago can no longer reach eq_data at any delay
  localparam int MAX_AGE = 160;

  // a clock that has moved further than a period from its phase at its buffer's start is beyond
  // the specification's drift bound; 1 ps covers the rounding of the testbench's edges
  localparam real BOUND_TOLERANCE_PS = 1.0;

  typedef struct {
    longint edge_number;
    real    launch;
    longint launch_index;
    real    start_launch;
    longint start_index;
    int     fill;
    bit     train;
    bit     slipped;
  } word_t;

  // launch edge of each entry's word: the entry takes the port's word one bank edge after its launch
  real bank_edge [BANKS];
  longint bank_edge_index [BANKS] = '{default: 0};
  real entry_launch [BANKS][ENTRIES];
  longint entry_index [BANKS][ENTRIES];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always @(posedge bank_clk[b]) begin
      entry_launch[b][write_pointer[b]] <= bank_edge[b];
      entry_index[b][write_pointer[b]] <= bank_edge_index[b];
      bank_edge[b] <= $realtime;
      bank_edge_index[b] <= bank_edge_index[b] + 1;
    end
  end

  // read side, taken before the edge's own updates as the read register takes it
  longint edge_count = 0;
  real edge_time = 0.0;
  real first_edge_time = 0.0;
  real period = 0.0;
  bit read_now [BANKS];
  word_t read_word [BANKS];
  int starts [BANKS] = '{default: 0};
  real start_launch [BANKS];
  longint start_index [BANKS];

  always @(posedge core_clk) begin
    edge_count++;
    edge_time = $realtime;
    if (edge_count == 1) begin
      first_edge_time = edge_time;
    end else begin
      period = (edge_time - first_edge_time) / real'(edge_count - 1);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (reading[b] && !running[b]) begin
        starts[b]++;
        start_launch[b] = entry_launch[b][read_pointer[b]];
        start_index[b] = entry_index[b][read_pointer[b]];
        $display("LATENCY start bank %0d edge %0d launch %0.3f phase_ps %0.1f", b, edge_count, start_launch[b],
                 phase_ps(start_launch[b]));
      end
      read_now[b] = reading[b] & entry_valid[b][read_pointer[b]];
      read_word[b].edge_number = edge_count;
      read_word[b].launch = entry_launch[b][read_pointer[b]];
      read_word[b].launch_index = entry_index[b][read_pointer[b]];
      read_word[b].start_launch = start_launch[b];
      read_word[b].start_index = start_index[b];
      read_word[b].fill = int'(fill[b]);
      read_word[b].train = 1'b0;
      read_word[b].slipped = slip[b] === 1'b1 || fill[b] == 3'd0 || fill[b] >= 3'd6;
    end
  end

  // words read and not yet on eq_data, in read order
  word_t queue [BANKS][$];
  int read_errors = 0;

  // alignment state: pipeline from the read register to eq_data less each bank's delay
  bit aligned = 1'b0;
  bit loss_pending = 1'b0;
  string loss_reason = "";
  bit previous_valid = 1'b0;
  int pipeline = -1;
  int alignment_pipeline = 0;
  int alignment_delay [BANKS];
  int alignments = 0;
  int losses = 0;
  longint alignment_words = 0;
  int alignment_least = 1000;
  int alignment_most = -1000;
  longint alignment_unjudged = 0;
  longint excused = 0;
  int pipeline_errors = 0;
  int port_errors = 0;
  int unfollowed = 0;
  longint port_words = 0;
  longint first_output_edge = -1;
  longint last_output_edge = -1;
  int valid_errors = 0;

  // slips
  bit slip_before [BANKS] = '{default: 1'b0};
  int slips [BANKS] = '{default: 0};

  // figures per bank over the words inside the drift bound, as port latency less the bank's delay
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
  real earliest_ps [BANKS] = '{default: 0.0};
  real latest_ps [BANKS] = '{default: 0.0};
  longint counts [BANKS][FILLS][SPAN];
  int outside = 0;

  // words of a clock beyond the bound, and words read at or after a slip of their buffer
  longint beyond [BANKS] = '{default: 0};
  int beyond_most [BANKS] = '{default: -1000};
  longint slipped [BANKS] = '{default: 0};
  int slipped_most [BANKS] = '{default: -1000};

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

  // how far the clock edge that launched a word lies from its place at the buffer's start
  function automatic real moved_ps(word_t word);
    return 1000.0 * ((word.launch - word.start_launch) - real'(word.launch_index - word.start_index) * period);
  endfunction

  function automatic void port_error(string message);
    port_errors++;
    if (port_errors <= REPORT_LIMIT) begin
      $display("LATENCY error at edge %0d: %s", edge_count, message);
    end
  endfunction

  function automatic void take_word(int b, word_t word);
    int cycles;
    real exact;
    real moved;
    exact = (edge_time - word.launch) / period - real'(alignment_delay[b]);
    cycles = whole_cycles(edge_time - word.launch) - alignment_delay[b];
    moved = moved_ps(word);
    if (word.slipped) begin
      slipped[b]++;
      alignment_unjudged++;
      if (cycles > slipped_most[b]) begin
        slipped_most[b] = cycles;
      end
      return;
    end
    if ((moved < 0.0 ? -moved : moved) > 1000.0 * period + BOUND_TOLERANCE_PS) begin
      beyond[b]++;
      alignment_unjudged++;
      if (cycles > beyond_most[b]) begin
        beyond_most[b] = cycles;
      end
      return;
    end
    if (cycles > alignment_most) begin
      alignment_most = cycles;
    end
    if (cycles < alignment_least) begin
      alignment_least = cycles;
    end
    words[b]++;
    if (cycles > most[b]) begin
      most[b] = cycles;
      most_edge[b] = edge_count;
      most_launch[b] = word.launch;
      most_fill[b] = word.fill;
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
    if (word.fill > fill_most[b]) begin
      fill_most[b] = word.fill;
    end
    if (word.fill < fill_least[b]) begin
      fill_least[b] = word.fill;
    end
    if (moved < earliest_ps[b]) begin
      earliest_ps[b] = moved;
    end
    if (moved > latest_ps[b]) begin
      latest_ps[b] = moved;
    end
    if (cycles >= LOWEST && cycles < LOWEST + SPAN) begin
      counts[b][word.fill][cycles - LOWEST]++;
    end else begin
      outside++;
    end
  endfunction

  function automatic void end_alignment(string reason, bit lost);
    if (alignments <= ALIGN_REPORT_LIMIT) begin
      $display("LATENCY aligned %0d words %0d cycles %0d %0d unjudged %0d end %0d reason %s", alignments,
               alignment_words, alignment_least, alignment_most, alignment_unjudged, edge_count, reason);
    end
    aligned = 1'b0;
    loss_pending = 1'b0;
    losses += lost;
  endfunction

  // the pipeline is taken again at each rise of eq_valid. while the alignment holds, eq_valid
  // fell only for invalid words, so each bank's oldest waiting word is on eq_data. after a reset,
  // a delay change or a dropped alignment the deskew realigns only on a training word of every
  // bank, so each bank's latest training read is on eq_data
  function automatic void start_alignment();
    int reference [BANKS];
    int bank_pipeline [BANKS];
    int latest;
    string kind;
    bit same_delay;
    same_delay = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      same_delay &= alignment_delay[b] == bank_delay(b);
    end
    if (aligned && !same_delay) begin
      end_alignment("delay", 1'b1);
    end
    kind = aligned ? "resume" : "training";
    if (aligned) begin
      end_alignment("invalid", 1'b0);
    end

    for (int b = 0; b < BANKS; b++) begin
      reference[b] = -1;
      if (kind == "resume") begin
        reference[b] = queue[b].size() > 0 ? 0 : -1;
      end else begin
        for (int i = 0; i < queue[b].size(); i++) begin
          if (queue[b][i].train) begin
            reference[b] = i;
          end
        end
      end
      if (reference[b] < 0) begin
        unfollowed++;
        port_error($sformatf("eq_valid rose with no %s word of bank %0d waiting", kind, b));
        return;
      end
    end

    alignments++;
    for (int b = 0; b < BANKS; b++) begin
      repeat (reference[b]) begin
        void'(queue[b].pop_front());
        excused++;
      end
      alignment_delay[b] = bank_delay(b);
      bank_pipeline[b] = int'(edge_count - queue[b][0].edge_number) - alignment_delay[b];
      if (bank_pipeline[b] != bank_pipeline[0]) begin
        pipeline_errors++;
      end
    end
    if (pipeline < 0) begin
      pipeline = bank_pipeline[0];
    end else if (bank_pipeline[0] != pipeline) begin
      pipeline_errors++;
    end
    alignment_pipeline = bank_pipeline[0];
    aligned = 1'b1;
    loss_pending = 1'b0;
    alignment_words = 0;
    alignment_least = 1000;
    alignment_most = -1000;
    alignment_unjudged = 0;

    if (alignments <= ALIGN_REPORT_LIMIT) begin
      $display("LATENCY align %0d edge %0d kind %s pipeline %0d %0d %0d %0d delay %0d %0d %0d %0d cycles %0d %0d %0d %0d fill %0d %0d %0d %0d",
               alignments, edge_count, kind,
               bank_pipeline[0], bank_pipeline[1], bank_pipeline[2], bank_pipeline[3],
               alignment_delay[0], alignment_delay[1], alignment_delay[2], alignment_delay[3],
               whole_cycles(edge_time - queue[0][0].launch) - alignment_delay[0],
               whole_cycles(edge_time - queue[1][0].launch) - alignment_delay[1],
               whole_cycles(edge_time - queue[2][0].launch) - alignment_delay[2],
               whole_cycles(edge_time - queue[3][0].launch) - alignment_delay[3],
               queue[0][0].fill, queue[1][0].fill, queue[2][0].fill, queue[3][0].fill);
    end

    // the testbench's own figure: its first output less the latest bank's training launch
    if (alignments == 1) begin
      latest = 0;
      for (int b = 1; b < BANKS; b++) begin
        if (queue[b][0].launch > queue[latest][0].launch) begin
          latest = b;
        end
      end
      first_output_edge = edge_count;
      $display("LATENCY first_word bank %0d cycles %0d output %0.3f period %0.5f",
               latest, whole_cycles(edge_time - queue[latest][0].launch), edge_time, period);
    end
  endfunction

  // a word leaves when its pipeline and delay have passed, and eq_valid must then show exactly
  // whether all four banks had a word leaving
  function automatic void check_port();
    bit due [BANKS];
    bit all_due;
    all_due = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      while (queue[b].size() > 0 &&
             queue[b][0].edge_number + alignment_pipeline + alignment_delay[b] < edge_count) begin
        port_error($sformatf("bank %0d word read at edge %0d never left", b, queue[b][0].edge_number));
        void'(queue[b].pop_front());
      end
      due[b] = queue[b].size() > 0 && queue[b][0].edge_number + alignment_pipeline + alignment_delay[b] == edge_count;
      all_due &= due[b];
    end
    if (eq_valid === 1'b1 && !all_due) begin
      port_error($sformatf("eq_valid 1 where the banks' words due are %b%b%b%b", due[3], due[2], due[1], due[0]));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (due[b] && all_due && eq_valid === 1'b1) begin
        alignment_words += b == 0;
        take_word(b, queue[b].pop_front());
      end else if (due[b]) begin
        void'(queue[b].pop_front());
        excused++;
      end
    end
    if (eq_valid !== 1'b1 && (all_due || loss_pending)) begin
      end_alignment(all_due ? "dropped" : loss_reason, 1'b1);
    end
  endfunction

  // sampled at the falling edge, as the testbench samples eq_valid
  always @(negedge core_clk) begin
    // the top takes eq_valid from bank 0's partition alone
    assert (out_valid === {BANKS{out_valid[0]}})
    else begin
      valid_errors++;
      if (valid_errors <= REPORT_LIMIT) begin
        $error("LATENCY out_valid of the four partitions differ at edge %0d: %b", edge_count, out_valid);
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      if (slip[b] === 1'b1 && !slip_before[b]) begin
        slips[b]++;
        if (slips[b] <= REPORT_LIMIT) begin
          $display("LATENCY slip bank %0d edge %0d", b, edge_count);
        end
      end
      slip_before[b] = slip[b] === 1'b1;
      if (aligned && hold[b] === 1'b1) begin
        loss_pending = 1'b1;
        loss_reason = "reset";
      end
      if (read_now[b] !== (raw_valid[b] === 1'b1)) begin
        read_errors++;
      end
      if (read_now[b]) begin
        read_word[b].train = raw_train[b] === 1'b1;
        queue[b].push_back(read_word[b]);
      end
      while (!aligned && queue[b].size() > 0 && queue[b][0].edge_number + MAX_AGE < edge_count) begin
        void'(queue[b].pop_front());
        excused++;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (aligned && alignment_delay[b] != bank_delay(b)) begin
        loss_pending = 1'b1;
        loss_reason = "delay";
      end
    end

    if (eq_valid === 1'b1 && !previous_valid) begin
      start_alignment();
    end
    if (aligned) begin
      check_port();
    end else if (eq_valid === 1'b1) begin
      unfollowed++;
    end
    if (eq_valid === 1'b1) begin
      port_words++;
      last_output_edge = edge_count;
    end
    previous_valid = eq_valid === 1'b1;
  end

  final begin
    int largest;
    int beyond_largest;
    longint beyond_words;
    int slipped_largest;
    longint slipped_words;
    largest = -1000;
    beyond_largest = -1000;
    beyond_words = 0;
    slipped_largest = -1000;
    slipped_words = 0;
    if (aligned) begin
      end_alignment("final", 1'b0);
    end
    if (alignments == 0) begin
      $display("LATENCY error: no valid output word");
    end
    for (int b = 0; b < BANKS; b++) begin
      $display("LATENCY bank %0d words %0d delay %0d fill %0d %0d cycles %0d %0d exact %0.4f %0.4f moved %0.1f %0.1f",
               b, words[b], bank_delay(b), fill_least[b], fill_most[b], least[b], most[b],
               least_exact[b], most_exact[b], earliest_ps[b], latest_ps[b]);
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
      if (beyond_most[b] > beyond_largest) begin
        beyond_largest = beyond_most[b];
      end
      beyond_words += beyond[b];
      if (slipped_most[b] > slipped_largest) begin
        slipped_largest = slipped_most[b];
      end
      slipped_words += slipped[b];
    end
    $display("LATENCY slips %0d %0d %0d %0d starts %0d %0d %0d %0d", slips[0], slips[1], slips[2], slips[3],
             starts[0], starts[1], starts[2], starts[3]);
    $display("LATENCY check pipeline %0d first_output %0d last_output %0d port_words %0d read_errors %0d pipeline_errors %0d port_errors %0d outside %0d alignments %0d losses %0d unfollowed %0d excused %0d valid_errors %0d",
             pipeline, first_output_edge, last_output_edge, port_words, read_errors, pipeline_errors, port_errors,
             outside, alignments, losses, unfollowed, excused, valid_errors);
    $display("LATENCY largest %0d beyond_words %0d beyond_largest %0d slipped_words %0d slipped_largest %0d",
             largest, beyond_words, beyond_largest, slipped_words, slipped_largest);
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
  .running       ({u_bank3.u_capture.running, u_bank2.u_capture.running,
                   u_bank1.u_capture.running, u_bank0.u_capture.running}),
  .hold          ({u_bank3.u_capture.hold, u_bank2.u_capture.hold,
                   u_bank1.u_capture.hold, u_bank0.u_capture.hold}),
  .slip          ({u_bank3.u_capture.slip, u_bank2.u_capture.slip,
                   u_bank1.u_capture.slip, u_bank0.u_capture.slip}),
  .entry_valid   ({u_bank3.u_capture.entry_valid, u_bank2.u_capture.entry_valid,
                   u_bank1.u_capture.entry_valid, u_bank0.u_capture.entry_valid}),
  .raw_valid     (raw_valid),
  .raw_train     (raw_train),
  .delay         (delay),
  .out_valid     ({u_bank3.out_valid, u_bank2.out_valid, u_bank1.out_valid, u_bank0.out_valid}),
  .eq_valid      (eq_valid)
);
