// Inputs that the hub can give a partition, as assumptions.
module part_hub (
  input         clk,
  input         rst_n,
  input         seg_in_valid,
  input [255:0] seg_in_data,
  input         scan_en
);

  // RESET AND SLOT HISTORY
  // A run starts after reset and the sweep, so the count starts full.
  reg       valid_last = 1'b0;
  reg [8:0] since_reset = 9'h1ff;

  always @(posedge clk) begin
    valid_last <= seg_in_valid;
    if (!rst_n) begin
      since_reset <= 9'd0;
    end else if (since_reset != 9'h1ff) begin
      since_reset <= since_reset + 9'd1;
    end
  end

  // ASSUMPTIONS
  // The sweep clears the bitmaps in the 256 cycles after reset, and no
  // descriptor comes before it ends.
  wire [1:0] kind = seg_in_data[255:254];

  always @* begin
    assume (!scan_en);
    if (seg_in_valid) begin
      assume (rst_n);
      assume (since_reset >= 9'd256);
      assume (!valid_last);
      assume (kind != 2'd3);
    end
    if (seg_in_valid && kind == 2'd0) begin
      assume (seg_in_data[71:0] == 72'd0);
    end
    if (seg_in_valid && kind == 2'd1) begin
      assume (seg_in_data[252] == 1'b0);
      assume (seg_in_data[223:200] == 24'd0);
      assume (seg_in_data[191:128] == 64'd0);
    end
  end

endmodule
