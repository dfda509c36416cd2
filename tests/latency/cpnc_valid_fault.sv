// bad input for the monitor's out_valid rule: bank 2's partition drops one valid word of the
// default workload run, which eq_valid, taken from bank 0 alone, does not show
module cpnc_valid_fault;
  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    wait (cpnc_tb.dut.u_bank2.out_valid === 1'b1);
    repeat (1000) @(posedge cpnc_tb.dut.core_clk);
    #0.1;
    force cpnc_tb.dut.u_bank2.out_valid = 1'b0;
    @(posedge cpnc_tb.dut.core_clk);
    #0.1;
    release cpnc_tb.dut.u_bank2.out_valid;
  end
endmodule

bind cpnc cpnc_valid_fault u_valid_fault ();
