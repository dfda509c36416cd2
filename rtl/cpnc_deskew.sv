module cpnc_deskew
  import cpnc_pkg::*;
(
  input  logic                              clk,
  input  logic                              gclk,
  input  logic                              rst_n,

  input  logic [BANKS*WORD_BITS-1:0]        raw_data,
  input  logic [BANKS-1:0]                  raw_valid,
  input  logic [BANKS-1:0]                  raw_train,

  input  logic [BANKS-1:0]                  est_valid,
  input  logic [BANKS*PHASE_BITS-1:0]       est_phase,
  input  logic [BANKS*TONE_BITS-1:0]        est_tone_c,
  input  logic [BANKS*TONE_BITS-1:0]        est_tone_s,

  input  logic [BANKS*DELAY_BITS-1:0]       delay,
  input  logic                              delay_changed,
  input  logic [BANKS-1:0]                  bank_reset,

  output logic [SRAM_ADDR_BITS-1:0]         write_pointer,
  output logic                              aligned,

  output logic [BANKS-1:0]                  lead_train_next,
  output logic [BANKS-1:0]                  lead_valid,
  output logic [BANKS-1:0]                  lead_train,
  output logic [BANKS-1:0]                  estimate_load,
  output logic [BANKS*PHASE_BITS-1:0]       estimate_phase,
  output logic [BANKS*TONE_BITS-1:0]        estimate_tone_c,
  output logic [BANKS*TONE_BITS-1:0]        estimate_tone_s,

  output logic [BANKS*TAPS*WORD_BITS-1:0]   smp_data,
  output logic                              smp_valid
);

  // the flags of an entry are read LEAD + D_b cycles after its write and the SRAM
  // STAGES cycles later at the same address, so that the interpolator learns of
  // restarts and ramp starts early and every entry is read with one delay (M = 11)
  localparam int LEAD = EST_LATENCY - 1;
  localparam int STAGES = 4;

  // write pointer
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // entry flags beside the SRAMs
  logic [SRAM_DEPTH-1:0] entry_valid [BANKS];
  logic [SRAM_DEPTH-1:0] entry_train [BANKS];

  always_ff @(posedge gclk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        entry_valid[b] <= '0;
        entry_train[b] <= '0;
      end else begin
        entry_valid[b][write_pointer] <= raw_valid[b];
        entry_train[b][write_pointer] <= raw_train[b];
      end
    end
  end

  // lead read
  logic [SRAM_ADDR_BITS-1:0] lead_address [BANKS];

  always_ff @(posedge gclk) begin
    for (int b = 0; b < BANKS; b++) begin
      lead_address[b] <= write_pointer - SRAM_ADDR_BITS'(delay[b*DELAY_BITS +: DELAY_BITS]) - SRAM_ADDR_BITS'(LEAD - 1);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_lead
    assign lead_train_next[b] = entry_train[b][lead_address[b]];
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        lead_valid[b] <= 1'b0;
        lead_train[b] <= 1'b0;
      end else begin
        lead_valid[b] <= entry_valid[b][lead_address[b]];
        lead_train[b] <= lead_train_next[b];
      end
    end
  end

  // alignment, on the free clock so that resets clear it while the datapath is stopped
  logic in_aligned;

  assign in_aligned = (&lead_train) | (aligned & !(|lead_train));

  always_ff @(posedge clk) begin
    if (!rst_n || (|bank_reset) || delay_changed) begin
      aligned <= 1'b0;
    end else begin
      aligned <= in_aligned;
    end
  end

  // output word valid
  logic [STAGES:1] word_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[STAGES-1:1], in_aligned & (&lead_valid)};
    end
  end

  assign smp_valid = word_valid[STAGES];

  // SRAM addresses and the valid bits of the words they return, bank 0 one stage ahead
  logic [SRAM_ADDR_BITS-1:0] read_address [BANKS];
  logic [BANKS-1:0]          read_valid;

  for (genvar b = 0; b < BANKS; b++) begin : g_read
    localparam int DEPTH = (b == 0) ? STAGES - 1 : STAGES;

    logic [SRAM_ADDR_BITS-1:0] address [DEPTH];
    logic [DEPTH-1:0]          valid;

    always_ff @(posedge gclk) begin
      address[0] <= lead_address[b];
      for (int k = 1; k < DEPTH; k++) begin
        address[k] <= address[k-1];
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= {valid[DEPTH-2:0], lead_valid[b]};
      end
    end

    assign read_address[b] = address[DEPTH-1];
    assign read_valid[b] = valid[DEPTH-1];
  end

  // delay lines
  logic [BANKS*WORD_BITS-1:0] read_data;

  cpnc_sram u_sram0 (
    .clk           (gclk),
    .write_enable  (1'b1),
    .write_address (write_pointer),
    .write_data    (raw_data[0*WORD_BITS +: WORD_BITS]),
    .read_enable   (1'b1),
    .read_address  (read_address[0]),
    .read_data     (read_data[0*WORD_BITS +: WORD_BITS])
  );

  cpnc_sram u_sram1 (
    .clk           (gclk),
    .write_enable  (1'b1),
    .write_address (write_pointer),
    .write_data    (raw_data[1*WORD_BITS +: WORD_BITS]),
    .read_enable   (1'b1),
    .read_address  (read_address[1]),
    .read_data     (read_data[1*WORD_BITS +: WORD_BITS])
  );

  cpnc_sram u_sram2 (
    .clk           (gclk),
    .write_enable  (1'b1),
    .write_address (write_pointer),
    .write_data    (raw_data[2*WORD_BITS +: WORD_BITS]),
    .read_enable   (1'b1),
    .read_address  (read_address[2]),
    .read_data     (read_data[2*WORD_BITS +: WORD_BITS])
  );

  cpnc_sram u_sram3 (
    .clk           (gclk),
    .write_enable  (1'b1),
    .write_address (write_pointer),
    .write_data    (raw_data[3*WORD_BITS +: WORD_BITS]),
    .read_enable   (1'b1),
    .read_address  (read_address[3]),
    .read_data     (read_data[3*WORD_BITS +: WORD_BITS])
  );

  // neighbor words
  cpnc_neighbors u_neighbors (
    .clk        (gclk),
    .read_data  (read_data),
    .read_valid (read_valid),
    .smp_data   (smp_data)
  );

  // estimate delay: an estimate comes into force at the lead read of the entry after
  // its window, D_b cycles after it arrives. With D_b = 0 that is the arrival edge, so
  // the port feeds the interpolator's phase directly. A delay change drops a waiting
  // estimate, because the output stays invalid until the next training anyway.
  for (genvar b = 0; b < BANKS; b++) begin : g_estimate
    logic [DELAY_BITS-1:0] bank_delay;
    logic                  direct;
    logic                  pending;
    logic [DELAY_BITS-1:0] countdown;
    logic [PHASE_BITS-1:0] held_phase;

    assign bank_delay = delay[b*DELAY_BITS +: DELAY_BITS];
    assign direct = est_valid[b] & (bank_delay == '0);

    always_ff @(posedge gclk) begin
      if (est_valid[b]) begin
        held_phase <= est_phase[b*PHASE_BITS +: PHASE_BITS];
        estimate_tone_c[b*TONE_BITS +: TONE_BITS] <= est_tone_c[b*TONE_BITS +: TONE_BITS];
        estimate_tone_s[b*TONE_BITS +: TONE_BITS] <= est_tone_s[b*TONE_BITS +: TONE_BITS];
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (est_valid[b]) begin
        pending <= !direct;
      end else if (estimate_load[b] || delay_changed) begin
        pending <= 1'b0;
      end
    end

    always_ff @(posedge gclk) begin
      if (est_valid[b]) begin
        countdown <= bank_delay;
      end else if (pending) begin
        countdown <= countdown - 1'b1;
      end
    end

    assign estimate_load[b] = direct | (pending & (countdown == DELAY_BITS'(1)));
    assign estimate_phase[b*PHASE_BITS +: PHASE_BITS] = direct ? est_phase[b*PHASE_BITS +: PHASE_BITS] : held_phase;
  end

endmodule
