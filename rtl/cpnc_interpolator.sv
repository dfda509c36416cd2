module cpnc_interpolator
  import cpnc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [WINDOW_LOG2_BITS-1:0]       window_log2,

  input  logic [BANKS-1:0]                  lead_train_next,
  input  logic [BANKS-1:0]                  lead_valid,
  input  logic [BANKS-1:0]                  lead_train,
  input  logic [BANKS-1:0]                  estimate_load,
  input  logic [BANKS*PHASE_BITS-1:0]       estimate_phase,
  input  logic [BANKS*TONE_BITS-1:0]        estimate_tone_c,
  input  logic [BANKS*TONE_BITS-1:0]        estimate_tone_s,

  output logic [BANKS*LANES*CORR_BITS-1:0]  cor_data,
  output logic [BANKS*TONE_BITS-1:0]        cor_tone_c,
  output logic [BANKS*TONE_BITS-1:0]        cor_tone_s,
  output logic [BANKS*PHASE_BITS-1:0]       phase
);

  localparam int QUARTER_TURN = 4096;
  localparam int MEAN_BITS = PHASE_BITS + 3;
  localparam int STEP_BITS = CORR_BITS + 1;
  localparam int SUM_BITS = CORR_BITS + 13;
  localparam int RAMP_BITS = SUM_BITS - 3;
  localparam int INDEX_BITS = 11;

  // stage 1: estimates in force at the entry. They load on the edge into stage 1 so
  // that the mean can start at once; a restart keeps the phase and drops the flag.
  logic [BANKS-1:0] start;
  logic [BANKS-1:0] has_estimate;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        start[b] <= 1'b0;
        has_estimate[b] <= 1'b0;
        phase[b*PHASE_BITS +: PHASE_BITS] <= '0;
      end else begin
        start[b] <= estimate_load[b] & !lead_train_next[b];
        if (lead_train_next[b]) begin
          has_estimate[b] <= 1'b0;
        end else if (estimate_load[b]) begin
          has_estimate[b] <= 1'b1;
          phase[b*PHASE_BITS +: PHASE_BITS] <= estimate_phase[b*PHASE_BITS +: PHASE_BITS];
        end
      end
    end
  end

  logic [TONE_BITS-1:0] tone_c [BANKS];
  logic [TONE_BITS-1:0] tone_s [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n || lead_train[b]) begin
        tone_c[b] <= '0;
        tone_s[b] <= '0;
      end else if (start[b]) begin
        tone_c[b] <= estimate_tone_c[b*TONE_BITS +: TONE_BITS];
        tone_s[b] <= estimate_tone_s[b*TONE_BITS +: TONE_BITS];
      end
    end
  end

  // stage 2: phases against bank 0, less each bank's nominal offset of b quarter turns
  logic signed [PHASE_BITS-1:0] relative [1:BANKS-1];
  logic                         complete_2;
  logic [BANKS-1:0]             start_2;
  logic [BANKS-1:0]             restart_2;
  logic [BANKS-1:0]             valid_2;

  always_ff @(posedge clk) begin
    for (int i = 1; i < BANKS; i++) begin
      relative[i] <= phase[i*PHASE_BITS +: PHASE_BITS] - phase[PHASE_BITS-1:0] - PHASE_BITS'(i * QUARTER_TURN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_2 <= 1'b0;
      start_2 <= '0;
      restart_2 <= '0;
      valid_2 <= '0;
    end else begin
      complete_2 <= &has_estimate;
      start_2 <= start;
      restart_2 <= lead_train;
      valid_2 <= lead_valid;
    end
  end

  // stage 3: e_new of every bank. With u_0 = 0 and S = u_1 + u_2 + u_3,
  // (u_b - (S >>> 2)) >>> 2 is taken as (4 u_b - S + 3) >>> 4, which is one sum.
  logic signed [MEAN_BITS-1:0] sum;
  logic signed [CORR_BITS-1:0] candidate [BANKS];
  logic [BANKS-1:0]            start_3;
  logic [BANKS-1:0]            restart_3;
  logic [BANKS-1:0]            valid_3;

  assign sum = MEAN_BITS'(relative[1]) + MEAN_BITS'(relative[2]) + MEAN_BITS'(relative[3]);

  for (genvar b = 0; b < BANKS; b++) begin : g_error
    logic signed [MEAN_BITS-1:0]       total;
    logic signed [MEAN_BITS-5:0]       scaled;
    logic signed [CORR_BITS-1:0]       limited;

    if (b == 0) begin : g_reference
      assign total = MEAN_BITS'(3) - sum;
    end else begin : g_other
      assign total = (MEAN_BITS'(relative[b]) <<< 2) - sum + MEAN_BITS'(3);
    end

    assign scaled = total[MEAN_BITS-1:4];

    always_comb begin
      if (scaled > (MEAN_BITS-4)'(511)) begin
        limited = 10'sd511;
      end else if (scaled < -(MEAN_BITS-4)'(512)) begin
        limited = -10'sd512;
      end else begin
        limited = scaled[CORR_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (complete_2) begin
        candidate[b] <= limited;
      end else begin
        candidate[b] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_3 <= '0;
      restart_3 <= '0;
      valid_3 <= '0;
    end else begin
      start_3 <= start_2;
      restart_3 <= restart_2;
      valid_3 <= valid_2;
    end
  end

  // stage 4: ramp state of the entry. ramp is e_prev N plus d for each valid word, so
  // lane p's correction is (8 ramp + p d) >>> (n+3); ramp stops at e_new N after N words.
  logic [BANKS-1:0] valid_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= '0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  logic signed [RAMP_BITS-1:0]  ramp [BANKS];
  logic signed [STEP_BITS-1:0]  step [BANKS];
  logic signed [STEP_BITS+1:0]  step3 [BANKS];
  logic signed [STEP_BITS+2:0]  step5 [BANKS];
  logic signed [STEP_BITS+2:0]  step7 [BANKS];
  logic [WINDOW_LOG2_BITS-1:0]  window [BANKS];
  logic [BANKS-1:0]             done;

  for (genvar b = 0; b < BANKS; b++) begin : g_ramp
    logic signed [CORR_BITS-1:0] e_new;
    logic [INDEX_BITS-1:0]       index;
    logic signed [RAMP_BITS-1:0] start_ramp;

    always_comb begin
      case (window_log2)
        4'd6: start_ramp = RAMP_BITS'(e_new) <<< 6;
        4'd7: start_ramp = RAMP_BITS'(e_new) <<< 7;
        4'd8: start_ramp = RAMP_BITS'(e_new) <<< 8;
        4'd9: start_ramp = RAMP_BITS'(e_new) <<< 9;
        default: start_ramp = RAMP_BITS'(e_new) <<< 10;
      endcase
    end

    always_comb begin
      case (window[b])
        4'd6: done[b] = index[6];
        4'd7: done[b] = index[7];
        4'd8: done[b] = index[8];
        4'd9: done[b] = index[9];
        default: done[b] = index[10];
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart_3[b]) begin
        e_new <= '0;
        window[b] <= '0;
        index <= '0;
        ramp[b] <= '0;
        step[b] <= '0;
        step3[b] <= '0;
        step5[b] <= '0;
        step7[b] <= '0;
      end else if (start_3[b]) begin
        e_new <= candidate[b];
        window[b] <= window_log2;
        index <= '0;
        ramp[b] <= start_ramp;
        step[b] <= STEP_BITS'(candidate[b]) - STEP_BITS'(e_new);
        step3[b] <= (STEP_BITS+2)'(candidate[b]) + ((STEP_BITS+2)'(candidate[b]) <<< 1) - (STEP_BITS+2)'(e_new) - ((STEP_BITS+2)'(e_new) <<< 1);
        step5[b] <= (STEP_BITS+3)'(candidate[b]) + ((STEP_BITS+3)'(candidate[b]) <<< 2) - (STEP_BITS+3)'(e_new) - ((STEP_BITS+3)'(e_new) <<< 2);
        step7[b] <= ((STEP_BITS+3)'(candidate[b]) <<< 3) - (STEP_BITS+3)'(candidate[b]) - ((STEP_BITS+3)'(e_new) <<< 3) + (STEP_BITS+3)'(e_new);
      end else if (valid_4[b] && !done[b]) begin
        index <= index + 1'b1;
        ramp[b] <= ramp[b] + RAMP_BITS'(step[b]);
      end
    end
  end

  // stage 5: lane corrections
  for (genvar b = 0; b < BANKS; b++) begin : g_lane_bank
    for (genvar p = 0; p < LANES; p++) begin : g_lane
      logic signed [SUM_BITS-1:0] offset;
      logic signed [SUM_BITS-1:0] total;

      always_comb begin
        case (p)
          1: offset = SUM_BITS'(step[b]);
          2: offset = SUM_BITS'(step[b]) <<< 1;
          3: offset = SUM_BITS'(step3[b]);
          4: offset = SUM_BITS'(step[b]) <<< 2;
          5: offset = SUM_BITS'(step5[b]);
          6: offset = SUM_BITS'(step3[b]) <<< 1;
          7: offset = SUM_BITS'(step7[b]);
          default: offset = '0;
        endcase
      end

      assign total = done[b] ? (SUM_BITS'(ramp[b]) <<< 3) : (SUM_BITS'(ramp[b]) <<< 3) + offset;

      always_ff @(posedge clk) begin
        case (window[b])
          4'd6: cor_data[(b*LANES+p)*CORR_BITS +: CORR_BITS] <= total[18:9];
          4'd7: cor_data[(b*LANES+p)*CORR_BITS +: CORR_BITS] <= total[19:10];
          4'd8: cor_data[(b*LANES+p)*CORR_BITS +: CORR_BITS] <= total[20:11];
          4'd9: cor_data[(b*LANES+p)*CORR_BITS +: CORR_BITS] <= total[21:12];
          default: cor_data[(b*LANES+p)*CORR_BITS +: CORR_BITS] <= total[22:13];
        endcase
      end
    end
  end

  // tone values travel with the entry to the corrections
  logic [TONE_BITS-1:0] tone_c_3 [BANKS];
  logic [TONE_BITS-1:0] tone_s_3 [BANKS];
  logic [TONE_BITS-1:0] tone_c_4 [BANKS];
  logic [TONE_BITS-1:0] tone_s_4 [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      tone_c_3[b] <= tone_c[b];
      tone_s_3[b] <= tone_s[b];
      tone_c_4[b] <= tone_c_3[b];
      tone_s_4[b] <= tone_s_3[b];
      cor_tone_c[b*TONE_BITS +: TONE_BITS] <= tone_c_4[b];
      cor_tone_s[b*TONE_BITS +: TONE_BITS] <= tone_s_4[b];
    end
  end

endmodule
