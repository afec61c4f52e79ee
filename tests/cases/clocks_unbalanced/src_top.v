// =============================================================================
// src_top.v
// Top of two registers around an unbalanced partition
// =============================================================================
module src_top (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire clk_root;
  wire q0, q1, slice_q;

  BUFx4_ASAP7_75t_R root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R top_q0 (.CLK(clk_root), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R top_q1 (.CLK(clk_root), .D(q0), .QN(q1));
  src_slice u_slice0 (.clk(clk), .d(q1), .q(slice_q));
  BUFx2_ASAP7_75t_R out (.A(slice_q), .Y(q));
endmodule
