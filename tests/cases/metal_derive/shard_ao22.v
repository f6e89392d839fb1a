// The shard patch on an AO22x1, a kind that no spare group holds
module metal_patch(layout_0, layout_1, layout_2, layout_3, patch_0);
  input layout_0;
  input layout_1;
  input layout_2;
  input layout_3;
  output patch_0;
  wire either;
  AO22x1_ASAP7_75t_R first (.A1(layout_2), .A2(layout_3), .B1(layout_0), .B2(layout_0), .Y(either));
  OR2x2_ASAP7_75t_R second (.A(either), .B(layout_1), .Y(patch_0));
endmodule
