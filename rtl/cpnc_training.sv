module cpnc_training
  import cpnc_pkg::*;
(
  input  logic                            clk,
  input  logic                            gclk,
  input  logic                            rst_n,

  input  logic [BANKS-1:0]                raw_train,
  input  logic [DELAY_BITS-1:0]           write_pointer,
  input  logic                            auto_align,
  input  logic [BANKS-1:0]                bank_reset,

  output logic                            train_update,
  output logic [BANKS*DELAY_BITS-1:0]     train_delay,
  output logic [BANKS*DELAY_BITS-1:0]     measured,
  output logic [BANKS-1:0]                trained,
  output logic                            skew_error
);

  localparam int MAX_SPREAD = 63;
  localparam int TIMER_BITS = 7;

  // arrivals
  logic [BANKS-1:0]          train_seen;
  logic [BANKS-1:0]          arrived;
  logic [DELAY_BITS-1:0]     arrival [BANKS];
  logic                      started;
  logic [TIMER_BITS-1:0]     elapsed;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      train_seen <= '0;
    end else begin
      train_seen <= raw_train;
    end
  end

  // a bank arriving in this cycle has delay 0, the others the cycles since their arrival
  logic [BANKS-1:0]            arrived_now;
  logic                        complete;
  logic                        timeout;
  logic                        good;
  logic [BANKS*DELAY_BITS-1:0] delays;

  assign arrived_now = arrived | train_seen;
  assign complete = &arrived_now;
  assign timeout = started && (elapsed == TIMER_BITS'(MAX_SPREAD + 1));
  assign good = complete && !timeout;

  for (genvar b = 0; b < BANKS; b++) begin : g_delay
    assign delays[b*DELAY_BITS +: DELAY_BITS] = arrived[b] ? write_pointer - arrival[b] : '0;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || good || timeout) begin
      arrived <= '0;
      started <= 1'b0;
      elapsed <= '0;
    end else begin
      arrived <= arrived_now;
      started <= |arrived_now;
      if (|arrived_now) begin
        elapsed <= elapsed + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (train_seen[b] && !arrived[b]) begin
        arrival[b] <= write_pointer;
      end
    end
  end

  // results
  logic good_seen;
  logic timeout_seen;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      good_seen <= 1'b0;
      timeout_seen <= 1'b0;
      train_update <= 1'b0;
      measured <= '0;
    end else begin
      good_seen <= good;
      timeout_seen <= timeout;
      train_update <= good && auto_align;
      if (good) begin
        measured <= delays;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (good) begin
      train_delay <= delays;
    end
  end

  // status on the free clock, so that resets clear it while the datapath is stopped
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n || bank_reset[b]) begin
        trained[b] <= 1'b0;
      end else if (good_seen) begin
        trained[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || good_seen) begin
      skew_error <= 1'b0;
    end else if (timeout_seen) begin
      skew_error <= 1'b1;
    end
  end

endmodule
