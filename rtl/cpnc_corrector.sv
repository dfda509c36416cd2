module cpnc_corrector
  import cpnc_pkg::*;
#(
  parameter int LATENCY = (TAPS == 2) ? 3 : (TAPS == 3) ? 4 : 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [TAPS*WORD_BITS-1:0]  smp_data,
  input  logic                       smp_valid,
  input  logic [LANES*CORR_BITS-1:0] cor_data,
  input  logic [TONE_BITS-1:0]       cor_tone_c,
  input  logic [TONE_BITS-1:0]       cor_tone_s,
  input  logic                       tone_enable,
  output logic [WORD_BITS-1:0]       out_data,
  output logic                       out_valid
);

  // cycles from smp_data to out_data as built
  localparam int BUILT_LATENCY = (TAPS == 2) ? 3 : (TAPS == 3) ? 4 : 5;
  localparam int TONE_DELAY = LATENCY - 1;

  initial begin
    assert (TAPS >= 2 && TAPS <= 4);
    assert (LATENCY == BUILT_LATENCY);
  end

  // input registers
  logic [TAPS*WORD_BITS-1:0]  samples;
  logic [LANES*CORR_BITS-1:0] corrections;

  always_ff @(posedge clk) begin
    samples <= smp_data;
    corrections <= cor_data;
  end

  // tone values, delayed to the tone stage of the lanes
  logic [TONE_BITS-1:0] tone_c [TONE_DELAY];
  logic [TONE_BITS-1:0] tone_s [TONE_DELAY];

  always_ff @(posedge clk) begin
    tone_c[0] <= cor_tone_c;
    tone_s[0] <= cor_tone_s;
    for (int stage = 1; stage < TONE_DELAY; stage++) begin
      tone_c[stage] <= tone_c[stage-1];
      tone_s[stage] <= tone_s[stage-1];
    end
  end

  logic [TONE_BITS-1:0] removed_c;
  logic [TONE_BITS-1:0] removed_s;

  assign removed_c = tone_enable ? tone_c[TONE_DELAY-1] : '0;
  assign removed_s = tone_enable ? tone_s[TONE_DELAY-1] : '0;

  // lanes
  logic [WORD_BITS-1:0] results;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [TAPS*SAMPLE_BITS-1:0] lane_samples;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign lane_samples[tap*SAMPLE_BITS +: SAMPLE_BITS] =
        samples[tap*WORD_BITS + lane*SAMPLE_BITS +: SAMPLE_BITS];
    end

    // tone of lane p: +tone_c, -tone_s, -tone_c, +tone_s for p mod 4 = 0 .. 3
    cpnc_corrector_lane #(
      .TONE_NEGATIVE (lane % 4 == 1 || lane % 4 == 2)
    ) u_lane (
      .clk     (clk),
      .samples (lane_samples),
      .corr    (corrections[lane*CORR_BITS +: CORR_BITS]),
      .tone    (lane % 2 == 0 ? removed_c : removed_s),
      .result  (results[lane*SAMPLE_BITS +: SAMPLE_BITS])
    );

  end

  // valid
  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], smp_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // the lane registers drive the top's eq_data ports, which read zero while the word is invalid
  assign out_data = out_valid ? results : '0;

endmodule
