module cpnc_clock_root
  import cpnc_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [BANKS-1:0] act,

  output logic [BANKS-1:0] bank_gclk,
  output logic             top_gclk,
  output logic             bank_rst_n,
  output logic             rst_n
);

  localparam int HOLD_CYCLES = 128;
  localparam int HOLD_BITS = 8;

  // core reset pipeline
  logic sync_rst_n;

  cpnc_reset_sync u_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  // the partitions register bank_rst_n once more, so their copy matches rst_n
  always_ff @(posedge core_clk) begin
    bank_rst_n <= sync_rst_n;
    rst_n <= bank_rst_n;
  end

  // activity hold
  logic [BANKS-1:0]     act_seen;
  logic [HOLD_BITS-1:0] hold_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      act_seen <= '0;
      hold_count <= '0;
    end else begin
      act_seen <= act;
      if (|act_seen) begin
        hold_count <= HOLD_BITS'(HOLD_CYCLES);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
    end
  end

  // gates stay open while rst_n is low, so every gated flop sees an edge in reset
  logic enable;

  assign enable = (|act_seen) | (hold_count != '0) | !rst_n;

  // root gates
  cpnc_clock_gate u_gate_bank0 (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_gclk[0])
  );

  cpnc_clock_gate u_gate_bank1 (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_gclk[1])
  );

  cpnc_clock_gate u_gate_bank2 (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_gclk[2])
  );

  cpnc_clock_gate u_gate_bank3 (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_gclk[3])
  );

  cpnc_clock_gate u_gate_top (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (top_gclk)
  );

endmodule
