// Patched design: r0 takes a OR b, and r1 is new
module top (clk, a, b, scan_en, q0, q1);
  input clk;
  input a;
  input b;
  input scan_en;
  output q0;
  output q1;
  wire n1;
  wire n2;
  wire n3;
  OR2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R g2 (.A(n2), .Y(q0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(a), .QN(n3));
  INVx1_ASAP7_75t_R g3 (.A(n3), .Y(q1));
endmodule
