// Partition and its mutant side by side, with the inputs that the hub can give.
module part_miter (
  input         clk,
  input         rst_n,
  input         seg_in_valid,
  input [255:0] seg_in_data,
  input         scan_en
);

  wire trigger;

  // The cut macros and lane results stay unconnected here and become free inputs.
  miter u_miter (
    .in_clk         (clk),
    .in_rst_n       (rst_n),
    .in_seg_in_valid(seg_in_valid),
    .in_seg_in_data (seg_in_data),
    .in_scan_en     (scan_en),
    .in_scan_in     (20'd0),
    .trigger        (trigger)
  );

  part_hub u_hub (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_in_valid(seg_in_valid),
    .seg_in_data (seg_in_data),
    .scan_en     (scan_en)
  );

  always @* begin
    assert (!trigger);
  end

endmodule
