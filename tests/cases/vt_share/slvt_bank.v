// Bank with three of five cells in SLVT

module bpu_bank (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L u_inv3 (.A(n3), .Y(n4));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n4), .QN(y));
 TAPCELL_ASAP7_75t_L u_tap ();
 fakeram_256x64 u_ram ();
endmodule
