module vt_swap_toy (input clk, input a, output y);
  wire q, n1, n2;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(a), .QN(q));
  INVx1_ASAP7_75t_SL stage1 (.A(q), .Y(n1));
  INVx1_ASAP7_75t_SL stage2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n2), .QN(y));
endmodule
