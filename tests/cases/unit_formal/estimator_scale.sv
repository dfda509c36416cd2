module cpnc_estimator_scale_check #(
  parameter int LIMIT = 8160
) (
  input logic               clk,
  input logic               rst_n,
  input logic [9:0]         count,
  input logic [3:0]         window_n,
  input logic               sum_done,
  input logic signed [19:0] sum_c,
  input logic signed [19:0] sum_s,
  input logic signed [15:0] x_scaled,
  input logic signed [15:0] y_scaled
);

  localparam int WORD_LIMIT = 510;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // words of a window, as the count's width leaves it for every exponent
  logic [9:0] last_count;
  int words;
  int count_limit;
  int window_limit;

  assign last_count = 10'((1 << window_n) - 1);
  assign words = int'(last_count) + 1;
  assign count_limit = int'(count) * WORD_LIMIT;
  assign window_limit = words * WORD_LIMIT;

  // sums within the words counted so far
  always_comb begin
    if (started && count != '0) begin
      assert (int'(count) < words);
      assert (int'(sum_c) >= -count_limit && int'(sum_c) <= count_limit);
      assert (int'(sum_s) >= -count_limit && int'(sum_s) <= count_limit);
    end
    if (started && sum_done) begin
      assert (int'(sum_c) >= -window_limit && int'(sum_c) <= window_limit);
      assert (int'(sum_s) >= -window_limit && int'(sum_s) <= window_limit);
    end
  end

  // the CORDIC's input range
  always_comb begin
    if (started && sum_done) begin
      assert (x_scaled >= -LIMIT && x_scaled <= LIMIT);
      assert (y_scaled >= -LIMIT && y_scaled <= LIMIT);
    end
  end

endmodule

bind cpnc_estimator cpnc_estimator_scale_check #(.LIMIT(`CHECK_LIMIT)) u_scale_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .count    (count),
  .window_n (window_n),
  .sum_done (sum_done),
  .sum_c    (sum_c),
  .sum_s    (sum_s),
  .x_scaled (x_scaled),
  .y_scaled (y_scaled)
);
