// The shard patch on two AO21x1 cells, the first with A1 and A2 joined
module metal_patch(layout_0, layout_1, layout_2, layout_3, patch_0);
  input layout_0;
  input layout_1;
  input layout_2;
  input layout_3;
  output patch_0;
  wire either;
  AO21x1_ASAP7_75t_R first (.A1(layout_0), .A2(layout_0), .B(layout_1), .Y(either));
  AO21x1_ASAP7_75t_R second (.A1(layout_2), .A2(layout_3), .B(either), .Y(patch_0));
endmodule
