module cpnc_estimator
  import cpnc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [WORD_BITS-1:0]        raw_data,
  input  logic                        raw_valid,
  input  logic                        raw_train,
  input  logic [WINDOW_LOG2_BITS-1:0] window_log2,
  output logic                        est_valid,
  output logic [PHASE_BITS-1:0]       est_phase,
  output logic [TONE_BITS-1:0]        est_tone_c,
  output logic [TONE_BITS-1:0]        est_tone_s
);

  localparam int TERM_BITS = SAMPLE_BITS + 2;
  localparam int COUNT_BITS = 10;
  localparam int SUM_BITS = TERM_BITS + COUNT_BITS;

  // word terms
  logic signed [SAMPLE_BITS-1:0] lane [LANES];
  logic signed [TERM_BITS-1:0]   word_c;
  logic signed [TERM_BITS-1:0]   word_s;

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    assign lane[p] = raw_data[SAMPLE_BITS*p +: SAMPLE_BITS];
  end

  assign word_c = (TERM_BITS'(lane[0]) - TERM_BITS'(lane[2])) + (TERM_BITS'(lane[4]) - TERM_BITS'(lane[6]));
  assign word_s = (TERM_BITS'(lane[3]) - TERM_BITS'(lane[1])) + (TERM_BITS'(lane[7]) - TERM_BITS'(lane[5]));

  // window count
  logic                        counted;
  logic [COUNT_BITS-1:0]       count;
  logic [WINDOW_LOG2_BITS-1:0] window_n;
  logic [WINDOW_LOG2_BITS-1:0] word_n;
  logic                        first;
  logic                        last;

  assign counted = raw_valid & !raw_train;
  assign first = count == '0;
  assign word_n = first ? window_log2 : window_n;
  assign last = count == COUNT_BITS'((1 << word_n) - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || raw_train) begin
      count <= '0;
    end else if (counted) begin
      if (last) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  // window sums
  logic                       sum_done;
  logic signed [SUM_BITS-1:0] sum_c;
  logic signed [SUM_BITS-1:0] sum_s;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= counted & last;
    end
  end

  always_ff @(posedge clk) begin
    if (counted) begin
      window_n <= word_n;
      if (first) begin
        sum_c <= SUM_BITS'(word_c);
        sum_s <= SUM_BITS'(word_s);
      end else begin
        sum_c <= sum_c + SUM_BITS'(word_c);
        sum_s <= sum_s + SUM_BITS'(word_s);
      end
    end
  end

  // scaling, in the cycle after the last word while window_n still holds the window's exponent
  logic signed [15:0]          x_scaled;
  logic signed [15:0]          y_scaled;
  logic signed [TONE_BITS-1:0] tone_c;
  logic signed [TONE_BITS-1:0] tone_s;

  // |sum| <= 510 * 2^n, so the shifted sums fit in 16 and 8 bits without saturation
  always_comb begin
    x_scaled = 16'(sum_c >>> (window_n - 4'd4));
    y_scaled = 16'(sum_s >>> (window_n - 4'd4));
    tone_c = TONE_BITS'(sum_c >>> (window_n + 4'd2));
    tone_s = TONE_BITS'(sum_s >>> (window_n + 4'd2));
  end

  // the tone values are loaded seven cycles ahead of est_valid and held until the next window ends
  always_ff @(posedge clk) begin
    if (sum_done) begin
      est_tone_c <= tone_c;
      est_tone_s <= tone_s;
    end
  end

  cpnc_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (sum_done),
    .x_in  (x_scaled),
    .y_in  (y_scaled),
    .done  (est_valid),
    .phase (est_phase)
  );

endmodule
