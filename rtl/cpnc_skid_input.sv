module cpnc_skid_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  // port register
  // the port goes straight into these flops, so a word is qualified a cycle
  // later with the ready that the port showed when it was captured
  logic [31:0] port_data;
  logic port_valid;
  logic port_open;

  always_ff @(posedge clk) begin
    port_data <= in_data;
    port_valid <= in_valid;
    port_open <= in_ready;
  end

  // skid entry
  // out_ready is the consumer's own ready flop and also opens the port. a
  // word that the consumer refuses was taken while it was still ready, and
  // nothing follows it while the consumer stays unready, so one entry holds it
  logic [31:0] skid_data;
  logic skid_valid;

  assign in_ready = out_ready;
  assign out_valid = skid_valid || (port_valid && port_open);
  assign out_data = skid_valid ? skid_data : port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= out_valid && !out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= port_data;
    end
  end

endmodule
