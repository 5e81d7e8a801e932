// Partition alone, with the inputs that the hub can give, for the lemmas bound into it.
module part_alone (
  input         clk,
  input         rst_n,
  input         seg_in_valid,
  input [255:0] seg_in_data,
  input         scan_en
);

  gold u_part (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_in_valid(seg_in_valid),
    .seg_in_data (seg_in_data),
    .scan_en     (scan_en),
    .scan_in     (20'd0)
  );

  part_hub u_hub (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_in_valid(seg_in_valid),
    .seg_in_data (seg_in_data),
    .scan_en     (scan_en)
  );

endmodule
