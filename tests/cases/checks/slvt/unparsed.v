// written for the SLVT check's test: a netlist with a statement that is not structural
module cpnc_bank (a, y);
 input a;
 output y;
 wire n1;

 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 always @(n1) y = n1;
endmodule
