// Frozen-netlist check case: flop r1 renamed.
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
  wire a_buf;
  wire q0_n;
  wire q0_nn;
  wire clk_buf;
  BUFx2_ASAP7_75t_R b1 (.A(a), .Y(a_buf));
  BUFx12_ASAP7_75t_L cb (.A(clk), .Y(clk_buf));
  NAND2x1_ASAP7_75t_L g1 (.A(a_buf), .B(b), .Y(n1));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk_buf), .D(n1), .QN(q0), .SE(scan_en), .SI(q1));
  INVx1_ASAP7_75t_R i1 (.A(q0), .Y(y));
  INVx1_ASAP7_75t_R p1 (.A(q0), .Y(q0_n));
  INVx2_ASAP7_75t_R p2 (.A(q0_n), .Y(q0_nn));
  SDFHx1_ASAP7_75t_R r1_renamed (.CLK(clk_buf), .D(q0_nn), .QN(q1), .SE(scan_en), .SI(scan_in));
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLERxp5_ASAP7_75t_R fill_1 ();
endmodule
