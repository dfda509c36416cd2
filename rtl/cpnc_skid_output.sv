module cpnc_skid_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic in_fire;
  logic out_open;
  logic [31:0] skid_data;
  logic skid_valid;

  // out_ready reaches only out_open, which enables the output register and
  // the skid flag, so the port sees a single gate ahead of the flops
  assign in_ready = !skid_valid;
  assign in_fire = in_valid && in_ready;
  assign out_open = !out_valid || out_ready;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_open) begin
      out_valid <= skid_valid || in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (out_open) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // skid entry, filled when a word arrives while the output register is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_open) begin
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
