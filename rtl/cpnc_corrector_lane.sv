module cpnc_corrector_lane
  import cpnc_pkg::*;
#(
  parameter bit TONE_NEGATIVE = 1'b0
) (
  input  logic                        clk,
  input  logic [TAPS*SAMPLE_BITS-1:0] samples,
  input  logic [CORR_BITS-1:0]        corr,
  input  logic [TONE_BITS-1:0]        tone,
  output logic [SAMPLE_BITS-1:0]      result
);

  localparam int SUM_BITS = 19;
  localparam int FILTERED_BITS = 9;
  localparam int DIFFERENCE_BITS = 10;
  localparam int PARTIAL_BITS = 18;

  logic signed [FILTERED_BITS-1:0] filtered;

  if (TAPS == 2) begin : g_two_taps

    logic signed [SAMPLE_BITS-1:0] xk;
    logic signed [SAMPLE_BITS-1:0] xp;
    logic signed [CORR_BITS-1:0] corr_signed;
    logic signed [SAMPLE_BITS:0] slope;
    logic signed [SUM_BITS-1:0] sum;

    assign xk = samples[0 +: SAMPLE_BITS];
    assign xp = samples[SAMPLE_BITS +: SAMPLE_BITS];
    assign corr_signed = corr;

    // h0 = 1024 - v and hp = v with v = -corr, folded into one product
    assign slope = (SAMPLE_BITS + 1)'(xk) - (SAMPLE_BITS + 1)'(xp);
    assign sum = (SUM_BITS'(xk) <<< 10) + SUM_BITS'(corr_signed * slope) + SUM_BITS'(512);

    always_ff @(posedge clk) begin
      filtered <= sum[SUM_BITS-1:10];
    end

  end else if (TAPS == 3) begin : g_three_taps

    logic signed [CORR_BITS-1:0] corr_signed;
    logic signed [CORR_BITS:0] v;
    logic signed [2*CORR_BITS+1:0] v_squared;
    logic signed [CORR_BITS+1:0] sq_wide;
    logic signed [CORR_BITS+1:0] minus_sum;
    logic signed [CORR_BITS+1:0] plus_sum;

    logic [TAPS*SAMPLE_BITS-1:0] samples_q;
    logic [CORR_BITS-2:0] sq;
    logic signed [CORR_BITS-1:0] hm;
    logic signed [CORR_BITS-1:0] hp;

    logic signed [SAMPLE_BITS-1:0] xm;
    logic signed [SAMPLE_BITS-1:0] xk;
    logic signed [SAMPLE_BITS-1:0] xp;
    logic signed [CORR_BITS-1:0] sq_signed;
    logic signed [SUM_BITS-1:0] sum;

    // coefficients
    assign corr_signed = corr;
    assign v = -(CORR_BITS + 1)'(corr_signed);
    assign v_squared = (2 * CORR_BITS + 2)'(v) * (2 * CORR_BITS + 2)'(v);
    assign sq_wide = v_squared[CORR_BITS+11:10];
    assign minus_sum = sq_wide - (CORR_BITS + 2)'(v);
    assign plus_sum = sq_wide + (CORR_BITS + 2)'(v);

    always_ff @(posedge clk) begin
      samples_q <= samples;
      sq <= sq_wide[CORR_BITS-2:0];
      hm <= minus_sum[CORR_BITS:1];
      hp <= plus_sum[CORR_BITS:1];
    end

    // sum of products, h0 = 1024 - sq distributed
    assign xm = samples_q[0 +: SAMPLE_BITS];
    assign xk = samples_q[SAMPLE_BITS +: SAMPLE_BITS];
    assign xp = samples_q[2*SAMPLE_BITS +: SAMPLE_BITS];
    assign sq_signed = {1'b0, sq};

    assign sum = SUM_BITS'(hm * xm) + (SUM_BITS'(xk) <<< 10) - SUM_BITS'(sq_signed * xk)
               + SUM_BITS'(hp * xp) + SUM_BITS'(512);

    always_ff @(posedge clk) begin
      filtered <= sum[SUM_BITS-1:10];
    end

  end else begin : g_four_taps

    localparam int CUBE_SUM_BITS = 23;

    logic signed [CORR_BITS-1:0] corr_signed;
    logic signed [CORR_BITS:0] v_in;
    logic signed [2*CORR_BITS+1:0] v_squared;

    logic [TAPS*SAMPLE_BITS-1:0] samples_q1;
    logic signed [CORR_BITS:0] v;
    logic [CORR_BITS-2:0] sq;

    logic signed [CORR_BITS-1:0] sq_signed;
    logic signed [CUBE_SUM_BITS-1:0] sq_v;
    logic signed [CUBE_SUM_BITS-1:0] v_wide;
    logic signed [CUBE_SUM_BITS-1:0] sq_wide;
    logic signed [CUBE_SUM_BITS-1:0] minus_sum;
    logic signed [CUBE_SUM_BITS-1:0] plus_sum;
    logic signed [CUBE_SUM_BITS-1:0] back_sum;
    logic signed [CUBE_SUM_BITS-1:0] center_sum;

    logic [TAPS*SAMPLE_BITS-1:0] samples_q2;
    logic signed [CORR_BITS-1:0] hm;
    logic signed [CORR_BITS-1:0] hp;
    logic signed [CORR_BITS-1:0] back_term;
    logic [CORR_BITS+1:0] center_term;

    logic signed [SAMPLE_BITS-1:0] xm;
    logic signed [SAMPLE_BITS-1:0] xp;
    logic signed [CORR_BITS+10:0] back_scaled;
    logic [CORR_BITS+15:0] center_scaled;

    logic signed [4:0] hb;
    logic [CORR_BITS:0] h0;
    logic signed [PARTIAL_BITS-1:0] partial;
    logic signed [SAMPLE_BITS-1:0] xb;
    logic signed [SAMPLE_BITS-1:0] xk;

    logic signed [CORR_BITS+1:0] h0_signed;
    logic signed [SUM_BITS-1:0] sum;

    // square
    assign corr_signed = corr;
    assign v_in = -(CORR_BITS + 1)'(corr_signed);
    assign v_squared = (2 * CORR_BITS + 2)'(v_in) * (2 * CORR_BITS + 2)'(v_in);

    always_ff @(posedge clk) begin
      samples_q1 <= samples;
      v <= v_in;
      sq <= v_squared[CORR_BITS+8:10];
    end

    // cu = (sq * v) >>> 10 is not formed on its own. Each sum below adds its other
    // terms times 1024 to sq * v before the shift, which gives the same floor with
    // one carry chain instead of two.
    assign sq_signed = {1'b0, sq};
    assign sq_v = CUBE_SUM_BITS'(sq_signed) * CUBE_SUM_BITS'(v);
    assign v_wide = CUBE_SUM_BITS'(v);
    assign sq_wide = CUBE_SUM_BITS'(sq_signed);
    assign minus_sum = sq_v + 2048 * sq_wide - 3072 * v_wide;
    assign plus_sum = sq_v + 4096 * sq_wide + 3072 * v_wide;
    assign back_sum = 1024 * v_wide - sq_v + CUBE_SUM_BITS'(1023);
    assign center_sum = 1024 * (CUBE_SUM_BITS'(3072) + v_wide - 3 * sq_wide) - sq_v + CUBE_SUM_BITS'(1023);

    always_ff @(posedge clk) begin
      samples_q2 <= samples_q1;
      hm <= minus_sum[CORR_BITS+11:12];
      hp <= plus_sum[CORR_BITS+12:13];
      back_term <= back_sum[CORR_BITS+9:10];
      center_term <= center_sum[CORR_BITS+11:10];
    end

    // hb and h0, and the products with hm and hp ahead of the others
    assign xm = samples_q2[SAMPLE_BITS +: SAMPLE_BITS];
    assign xp = samples_q2[3*SAMPLE_BITS +: SAMPLE_BITS];
    assign back_scaled = (CORR_BITS + 11)'(back_term) * (CORR_BITS + 11)'(1365);
    assign center_scaled = (CORR_BITS + 16)'(center_term) * (CORR_BITS + 16)'(10923);

    always_ff @(posedge clk) begin
      hb <= back_scaled[19:15];
      h0 <= center_scaled[CORR_BITS+15:15];
      partial <= PARTIAL_BITS'(hm * xm) + PARTIAL_BITS'(hp * xp);
      xb <= samples_q2[0 +: SAMPLE_BITS];
      xk <= samples_q2[2*SAMPLE_BITS +: SAMPLE_BITS];
    end

    // sum of products, rounded here without a register to keep the latency at five
    assign h0_signed = {1'b0, h0};
    assign sum = SUM_BITS'(hb * xb) + SUM_BITS'(h0_signed * xk) + SUM_BITS'(partial) + SUM_BITS'(512);
    assign filtered = sum[SUM_BITS-1:10];

  end

  // sat8(sat8(y) - tone) with the first saturation off the path: y - tone is formed
  // from y as it is, and the two limits less the tone replace it where y is out of range
  function automatic logic [SAMPLE_BITS-1:0] saturate(input logic signed [DIFFERENCE_BITS-1:0] value);
    if (value > DIFFERENCE_BITS'(127)) begin
      return 8'h7f;
    end else if (value < -DIFFERENCE_BITS'(128)) begin
      return 8'h80;
    end else begin
      return value[SAMPLE_BITS-1:0];
    end
  endfunction

  logic signed [TONE_BITS-1:0] tone_signed;
  logic signed [DIFFERENCE_BITS-1:0] difference;
  logic signed [DIFFERENCE_BITS-1:0] high_difference;
  logic signed [DIFFERENCE_BITS-1:0] low_difference;
  logic above;
  logic below;

  assign tone_signed = tone;

  if (TONE_NEGATIVE) begin : g_add_tone
    assign difference = DIFFERENCE_BITS'(filtered) + DIFFERENCE_BITS'(tone_signed);
    assign high_difference = DIFFERENCE_BITS'(127) + DIFFERENCE_BITS'(tone_signed);
    assign low_difference = -DIFFERENCE_BITS'(128) + DIFFERENCE_BITS'(tone_signed);
  end else begin : g_subtract_tone
    assign difference = DIFFERENCE_BITS'(filtered) - DIFFERENCE_BITS'(tone_signed);
    assign high_difference = DIFFERENCE_BITS'(127) - DIFFERENCE_BITS'(tone_signed);
    assign low_difference = -DIFFERENCE_BITS'(128) - DIFFERENCE_BITS'(tone_signed);
  end

  assign above = filtered > FILTERED_BITS'(127);
  assign below = filtered < -FILTERED_BITS'(128);

  always_ff @(posedge clk) begin
    if (above) begin
      result <= saturate(high_difference);
    end else if (below) begin
      result <= saturate(low_difference);
    end else begin
      result <= saturate(difference);
    end
  end

endmodule
