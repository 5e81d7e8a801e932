// Formal stand-in for the 256 x 64 macro, cut at its pins for the mutant miters.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] cut_read;
  logic [73:0] cut_pins;

  assign rd_out   = cut_read;
  assign cut_pins = {ce_in, ce_in && we_in, ce_in ? addr_in : 8'd0, (ce_in && we_in) ? wd_in : 64'd0};

  formal_cut_wheel u_cut (
    .pins(cut_pins),
    .read(cut_read)
  );

endmodule
