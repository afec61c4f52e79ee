// =============================================================================
// src_slice.v
// Partition whose tree runs six buffers deeper than the top's
// =============================================================================
module src_slice (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire [5:0] tree;
  wire q0;

  BUFx2_ASAP7_75t_R level0 (.A(clk),     .Y(tree[0]));
  BUFx2_ASAP7_75t_R level1 (.A(tree[0]), .Y(tree[1]));
  BUFx2_ASAP7_75t_R level2 (.A(tree[1]), .Y(tree[2]));
  BUFx2_ASAP7_75t_R level3 (.A(tree[2]), .Y(tree[3]));
  BUFx2_ASAP7_75t_R level4 (.A(tree[3]), .Y(tree[4]));
  BUFx2_ASAP7_75t_R level5 (.A(tree[4]), .Y(tree[5]));
  DFFHQNx1_ASAP7_75t_R slice_q0 (.CLK(tree[5]), .D(d),  .QN(q0));
  DFFHQNx1_ASAP7_75t_R slice_q1 (.CLK(tree[5]), .D(q0), .QN(q));
endmodule
