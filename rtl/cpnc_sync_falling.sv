module cpnc_sync_falling #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;

  always_ff @(negedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  // handed to the rising edge, so that the logic behind it has a whole cycle
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  assign sync_out = stage3;

endmodule
