// Frozen-netlist check case: the start, a synthesized netlist of two flops
// and a gate (written by hand for checks/frozen_netlist.py).
module tiny(clk, a, b, scan_en, scan_in, y);
  input clk;
  input a;
  input b;
  input scan_en;
  input scan_in;
  output y;
  wire n1;
  wire q0;
  wire q1;
  NAND2xp5_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(n1), .QN(q0));
  INVx1_ASAP7_75t_R i1 (.A(q0), .Y(y));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(q0), .QN(q1));
endmodule
