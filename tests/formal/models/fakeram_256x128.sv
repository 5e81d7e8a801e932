// Formal stand-in for the 256 x 128 macro, cut at its pins for the mutant miters.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // The miter makes cut_read one input shared by both copies and compares
  // cut_pins. Copies that give a macro the same accesses read the same data,
  // so free read data covers every content, and the address counts only
  // while the macro is enabled.
  logic [127:0] cut_read;
  logic [137:0] cut_pins;

  assign rd_out   = cut_read;
  assign cut_pins = {ce_in, ce_in && we_in, ce_in ? addr_in : 8'd0, (ce_in && we_in) ? wd_in : 128'd0};

  formal_cut_bitmap u_cut (
    .pins(cut_pins),
    .read(cut_read)
  );

endmodule
