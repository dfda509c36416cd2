module cpnc_reset_monitor
  import cpnc_pkg::*;
(
  input logic             core_clk,
  input logic             core_rst_n,
  input logic [BANKS-1:0] bank_clk,
  input logic [BANKS-1:0] accept,
  input logic             lit,
  input logic [BANKS-1:0] active
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MESSAGE_LIMIT = 10;

  // a bank whose last this many edges all took a word reports activity at the fourth
  // core edge after the release, whatever its phase
  localparam int RUNNING_EDGES = 6;

  // the hold is loaded in the reset and runs out at this edge after the rise, unless an
  // active bit was set from the fourth edge on
  localparam int HOLD_END_EDGE = 132;

  // core edges since core_rst_n fell and since it rose, -1 while it is low. A reset held
  // from time 0 has no falling edge, and its cycles are not judged.
  int since_fall = -1;
  int since_rise = -1;

  always @(negedge core_rst_n) begin
    since_fall = 0;
    since_rise = -1;
  end

  always @(posedge core_rst_n) begin
    since_rise = 0;
  end

  always @(posedge core_clk) begin
    if (since_fall >= 0) begin
      since_fall++;
    end
    if (since_rise >= 0) begin
      since_rise++;
    end
  end

  // words taken at each bank's latest edges
  int running [BANKS] = '{default: 0};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always @(posedge bank_clk[b]) begin
      running[b] = accept[b] === 1'b1 ? running[b] + 1 : 0;
    end
  end

  int resets = 0;
  int releases = 0;
  int banks_running = 0;
  int holds_ended = 0;
  bit active_since_release = 1'b0;
  int checks = 0;
  int failures = 0;

  function automatic void check(bit good, string message);
    checks++;
    if (!good) begin
      failures++;
      if (failures <= MESSAGE_LIMIT) begin
        $error("core reset %0d: %s", resets, message);
      end
    end
  endfunction

  // values of the cycle that began at the last edge, as the interface's table gives them
  always @(negedge core_clk) begin
    if (since_fall == 2) begin
      resets++;
    end
    if (since_fall >= 2 && (since_rise < 0 || since_rise <= 3)) begin
      check(active === '0 && lit === 1'b1,
            $sformatf("edge %0d after the %s: lit %b, active %b, expected lit 1, active 0",
                      since_rise < 0 ? since_fall : since_rise, since_rise < 0 ? "fall" : "rise", lit, active));
    end
    if (since_rise >= 4 && since_rise < HOLD_END_EDGE) begin
      check(lit === 1'b1, $sformatf("edge %0d after the rise: lit %b inside the hold, active %b", since_rise, lit, active));
      active_since_release = (since_rise > 4 && active_since_release) || |active;
    end
    if (since_rise == HOLD_END_EDGE && !active_since_release) begin
      holds_ended++;
      check(lit === |active, $sformatf("edge %0d after the rise: lit %b with active %b after the hold", since_rise, lit,
                                       active));
    end
    if (since_rise == 4) begin
      releases++;
      for (int b = 0; b < BANKS; b++) begin
        if (running[b] >= RUNNING_EDGES) begin
          banks_running++;
          check(active[b] === 1'b1,
                $sformatf("fourth edge after the rise: active[%0d] %b while the bank takes a word at every edge", b,
                          active[b]));
        end
      end
    end
  end

  final begin
    $display("RESET_MONITOR %0d core resets, %0d releases, %0d running banks at the fourth edge, %0d holds run out, %0d checks, %0d failures",
             resets, releases, banks_running, holds_ended, checks, failures);
  end

endmodule

bind cpnc cpnc_reset_monitor u_reset_monitor (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .bank_clk   ({bank_clk3, bank_clk2, bank_clk1, bank_clk0}),
  .accept     ({u_bank3.u_capture.accept, u_bank2.u_capture.accept,
                u_bank1.u_capture.accept, u_bank0.u_capture.accept}),
  .lit        (lit),
  .active     (active)
);
