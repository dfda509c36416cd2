// written for the SLVT check's test: a top of ten cells, one of them SLVT, with four partitions and an SRAM
module cpnc (a, y);
 input a;
 output [3:0] y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;

 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R u3 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_R u4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R u6 (.A(n5), .Y(n6));
 INVx1_ASAP7_75t_R u7 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_R u8 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_R u9 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_R u10 (.A(n9), .Y(n10));
 cpnc_bank u_bank0 (.a(n10), .y(y[0]));
 cpnc_bank u_bank1 (.a(n10), .y(y[1]));
 cpnc_bank u_bank2 (.a(n10), .y(y[2]));
 cpnc_bank u_bank3 (.a(n10), .y(y[3]));
 fakeregfile_128x64 \u_deskew.u_sram0.u_macro  (.rclk(a));
endmodule
