module cpnc_status_monitor
  import cpnc_pkg::*;
(
  input logic             core_clk,
  input logic [BANKS-1:0] bank_clk,
  input logic [BANKS-1:0] accept,
  input logic             rst_n,
  input logic             lit,
  input logic [BANKS-1:0] active
);
  timeunit 1ns;
  timeprecision 1ps;

  // a change this soon after the core reset, or after a word taken before it, is the reset's
  localparam int RESET_SETTLE = 10;

  // first and last word of each bank's current run of words, and whether a run is open
  real first_word [BANKS] = '{default: -1.0};
  real last_word [BANKS] = '{default: -1.0};
  int idle_edges [BANKS] = '{default: 99};

  // first word that woke the channel, last word of the channel
  real channel_first = -1.0;
  real channel_last = -1.0;
  bit channel_lit = 1'b0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always @(posedge bank_clk[b]) begin
      if (accept[b] === 1'b1) begin
        if (idle_edges[b] > 1) begin
          first_word[b] = $realtime;
        end
        last_word[b] = $realtime;
        idle_edges[b] = 0;
        if (!channel_lit) begin
          channel_first = $realtime;
          channel_lit = 1'b1;
        end
        channel_last = $realtime;
      end else if (idle_edges[b] < 99) begin
        idle_edges[b]++;
      end
    end
  end

  // latencies by kind: active rise and fall of each bank, then lit rise and fall
  localparam int KINDS = 2 * BANKS + 2;
  real lowest [KINDS];
  real highest [KINDS];
  int count [KINDS] = '{default: 0};
  int excluded = 0;

  function automatic string kind_name(int kind);
    if (kind < 2 * BANKS) begin
      return $sformatf("active%0d_%s", kind / 2, kind % 2 == 0 ? "rise" : "fall");
    end
    return kind == 2 * BANKS ? "lit_rise" : "lit_fall";
  endfunction

  function automatic void record(int kind, real edge_time, real word_time, real period, real reset_end);
    real latency;
    if (word_time < 0.0 || word_time < reset_end || edge_time - reset_end < RESET_SETTLE * period) begin
      excluded++;
      return;
    end
    latency = (edge_time - word_time) / period;
    if (count[kind] == 0 || latency < lowest[kind]) begin
      lowest[kind] = latency;
    end
    if (count[kind] == 0 || latency > highest[kind]) begin
      highest[kind] = latency;
    end
    count[kind]++;
  endfunction

  // values sampled mid-cycle, each change timed at the edge that starts the cycle; the
  // period is the mean since the first edge, because each edge is rounded to 1 ps
  real first_edge = -1.0;
  longint edges = 0;
  real edge_time = 0.0;
  real period = 0.0;
  real reset_end = 0.0;
  logic previous_lit = 1'b0;
  logic [BANKS-1:0] previous_active = '0;
  logic previous_rst_n = 1'b0;

  always @(posedge core_clk) begin
    if (first_edge < 0.0) begin
      first_edge = $realtime;
    end else begin
      edges++;
      period = ($realtime - first_edge) / real'(edges);
    end
    edge_time = $realtime;
  end

  always @(negedge core_clk) begin
    if (rst_n === 1'b1 && previous_rst_n !== 1'b1) begin
      reset_end = edge_time;
    end
    if (rst_n === 1'b1 && period > 0.0) begin
      for (int b = 0; b < BANKS; b++) begin
        if (active[b] === 1'b1 && previous_active[b] !== 1'b1) begin
          record(2 * b, edge_time, first_word[b], period, reset_end);
        end
        if (active[b] === 1'b0 && previous_active[b] === 1'b1) begin
          record(2 * b + 1, edge_time, last_word[b], period, reset_end);
        end
      end
      if (lit === 1'b1 && previous_lit !== 1'b1) begin
        record(2 * BANKS, edge_time, channel_first, period, reset_end);
      end
      if (lit === 1'b0 && previous_lit === 1'b1) begin
        record(2 * BANKS + 1, edge_time, channel_last, period, reset_end);
        channel_lit = 1'b0;
      end
    end
    if (rst_n !== 1'b1 && lit === 1'b0) begin
      channel_lit = 1'b0;
    end
    previous_lit = lit;
    previous_active = active;
    previous_rst_n = rst_n;
  end

  final begin
    for (int kind = 0; kind < KINDS; kind++) begin
      if (count[kind] == 0) begin
        $display("STATUS_LATENCY %s none", kind_name(kind));
      end else begin
        $display("STATUS_LATENCY %s %0d changes from %0.4f to %0.4f cycles", kind_name(kind), count[kind],
                 lowest[kind], highest[kind]);
      end
    end
    $display("STATUS_LATENCY excluded %0d changes near a core reset", excluded);
  end

endmodule

bind cpnc cpnc_status_monitor u_status_monitor (
  .core_clk (core_clk),
  .bank_clk ({bank_clk3, bank_clk2, bank_clk1, bank_clk0}),
  .accept   ({u_bank3.u_capture.accept, u_bank2.u_capture.accept,
              u_bank1.u_capture.accept, u_bank0.u_capture.accept}),
  .rst_n    (rst_n),
  .lit      (lit),
  .active   (active)
);
