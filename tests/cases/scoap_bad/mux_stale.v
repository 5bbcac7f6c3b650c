module scoap_bad(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire qn;
  DFFHQNx1_ASAP7_75t_R \u_regs.flag$_DFF_PP0_  (.CLK(clk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R u_inv (.A(qn), .Y(q));
endmodule
