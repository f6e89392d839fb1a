// Patch on the placed shard: u_s0._0024_ OR'ed with two more terms
// input layout_0 u_s0._0024_
// input layout_1 u_s0._0009_
// input layout_2 u_s0._0012_
// input layout_3 _02567_
// output patch_0 u_s0._0024_
module metal_patch(layout_0, layout_1, layout_2, layout_3, patch_0);
  input layout_0;
  input layout_1;
  input layout_2;
  input layout_3;
  output patch_0;
  assign patch_0 = layout_0 | layout_1 | (layout_2 & layout_3);
endmodule
