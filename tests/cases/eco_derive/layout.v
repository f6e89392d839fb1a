// Routed design before the change: r0 takes a AND b through a buffer
module top (clk, a, b, scan_en, q0, q1);
  input clk;
  input a;
  input b;
  input scan_en;
  output q0;
  output q1;
  wire n1;
  wire n1b;
  wire n2;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n1b));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(n1b), .SE(scan_en), .SI(a), .QN(n2));
  INVx1_ASAP7_75t_R g2 (.A(n2), .Y(q0));
  TIELOx1_ASAP7_75t_R tie (.L(q1));
endmodule
