module cpnc_cordic_step_check #(
  parameter int BIT = 13
) (
  input logic               clk,
  input logic               rst_n,
  input logic               start,
  input logic signed [15:0] x_in,
  input logic signed [15:0] y_in,
  input logic               valid,
  input logic signed [15:0] y
);

  localparam int LIMIT = 8160;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the estimator's own proof gives this range
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (start) begin
      assume (x_in >= -LIMIT && x_in <= LIMIT);
      assume (y_in >= -LIMIT && y_in <= LIMIT);
    end
  end

  always_comb begin
    if (started && valid && !y[15]) begin
      assert (!y[BIT]);
    end
  end

endmodule

bind cpnc_cordic cpnc_cordic_step_check #(.BIT(`CHECK_BIT)) u_step_check (
  .clk   (clk),
  .rst_n (rst_n),
  .start (start),
  .x_in  (x_in),
  .y_in  (y_in),
  .valid (valid_stage[2]),
  .y     (g_pair[2].y_step[6])
);
