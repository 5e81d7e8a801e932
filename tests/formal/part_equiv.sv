// Partition and its mutant as one model of asserted equal signals, with the inputs that the hub can give.
module part_equiv (
  input         clk,
  input         rst_n,
  input         seg_in_valid,
  input [255:0] seg_in_data,
  input         scan_en
);

  equiv u_part (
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
