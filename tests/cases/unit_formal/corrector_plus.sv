module cpnc_corrector_plus_check #(
  parameter int BIT = 1
) (
  input logic        clk,
  input logic [22:0] plus_sum
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // a carry from bit BIT into bit 13 needs every bit between them set
  always_comb begin
    if (started) begin
      assert (plus_sum[12:BIT] != '1);
    end
  end

endmodule

bind cpnc_corrector_lane cpnc_corrector_plus_check #(.BIT(`CHECK_BIT)) u_plus_check (
  .clk      (clk),
  .plus_sum (g_four_taps.plus_sum)
);
