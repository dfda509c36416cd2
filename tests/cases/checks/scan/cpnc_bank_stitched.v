// written for the scan shift check's test: a partition of ten scan flops in four
// stitched chains, chain 0 on bank_clk and chains 1 to 3 on the core clocks, with two
// falling-edge flops behind a lock-up latch in chain 1
module cpnc_bank (bank_clk, core_clk, core_gclk, bank_rst_n, core_rst_n, adc_valid, raw_valid,
    scan_en, scan_in, scan_out);
 input bank_clk;
 input core_clk;
 input core_gclk;
 input bank_rst_n;
 input core_rst_n;
 input adc_valid;
 output raw_valid;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire bank_q0;
 wire bank_q1;
 wire core_q0;
 wire core_q1;
 wire core_q2;
 wire falling_q0;
 wire falling_q1;
 wire lockup_q;
 wire gated_q0;
 wire gated_q0_inverted;
 wire gated_q1;
 wire gated_q2;
 wire gated_q2_buffered;

 SDFHx1_ASAP7_75t_R \u_capture.input_valid$_DFF_P_  (.CLK(bank_clk), .D(adc_valid), .QN(bank_q0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_capture.write_gray[0]$_DFF_P_  (.CLK(bank_clk), .D(bank_q0), .QN(bank_q1), .SE(scan_en), .SI(bank_q0));
 BUFx2_ASAP7_75t_R scan_out_buffer0 (.A(bank_q1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_capture.read_valid$_DFF_P_  (.CLK(core_clk), .D(core_rst_n), .QN(core_q0), .SE(scan_en), .SI(scan_in[1]));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(core_clk), .D(core_q0), .Q(lockup_q));
 SDFLx1_ASAP7_75t_R \u_capture.u_write_gray_falling_sync.stage1[0]$_DFF_N_  (.CLK(core_clk), .D(bank_q1), .QN(falling_q0), .SE(scan_en), .SI(lockup_q));
 SDFLx2_ASAP7_75t_SL \u_capture.u_write_gray_falling_sync.stage2[0]$_DFF_N_  (.CLK(core_clk), .D(falling_q0), .QN(falling_q1), .SE(scan_en), .SI(falling_q0));
 SDFHx1_ASAP7_75t_SL \u_capture.u_write_gray_sync.stage2[0]$_DFF_P_  (.CLK(core_clk), .D(core_q0), .QN(core_q1), .SE(scan_en), .SI(falling_q1));
 SDFHx1_ASAP7_75t_R \u_capture.raw_valid$_DFF_P_  (.CLK(core_clk), .D(core_q1), .QN(core_q2), .SE(scan_en), .SI(core_q1));
 INVx1_ASAP7_75t_R raw_valid_inverter (.A(core_q2), .Y(raw_valid));
 BUFx2_ASAP7_75t_R scan_out_buffer1 (.A(core_q2), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_estimator.valid$_DFF_P_  (.CLK(core_gclk), .D(core_q2), .QN(gated_q0), .SE(scan_en), .SI(scan_in[2]));
 INVx1_ASAP7_75t_R scan_inverter2 (.A(gated_q0), .Y(gated_q0_inverted));
 assign scan_out[2] = gated_q0_inverted;
 SDFHx1_ASAP7_75t_R \u_corrector.valid[0]$_DFF_P_  (.CLK(core_gclk), .D(gated_q0), .QN(gated_q1), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_corrector.valid[1]$_DFF_P_  (.CLK(core_gclk), .D(gated_q1), .QN(gated_q2), .SE(scan_en), .SI(gated_q1));
 BUFx2_ASAP7_75t_R scan_out_buffer3 (.A(gated_q2), .Y(gated_q2_buffered));
 assign scan_out[3] = gated_q2_buffered;
endmodule
