// Formal stand-in for the hash lane, cut at its ports for the mutant miters.
module cee_hash_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_previous,
  input  logic [63:0] key_current,
  input  logic [63:0] key_previous,
  input  logic [15:0] start_index,
  input  logic [31:0] start_count,
  input  logic [25:0] local_prefix,
  input  logic [31:0] remote_address,
  input  logic [5:0]  port_prefix,
  input  logic [15:0] remote_port,
  input  logic        address_write,
  input  logic [31:0] compare_ack,
  input  logic [16:0] offset_open,
  input  logic [16:0] offset_fin,
  output logic        done,
  output logic [31:0] digest,
  output logic        match_syn,
  output logic        match_open,
  output logic        match_fin
);

  // The lane is the same in both copies of a miter, so while its inputs agree
  // its results agree. Its results are one free input shared by both copies
  // and its inputs are compared, so no digest has to be solved for.
  logic [35:0]  cut_read;
  logic [326:0] cut_pins;

  assign {done, digest, match_syn, match_open, match_fin} = cut_read;
  assign cut_pins = {rst_n, scan_en, start, start_previous, key_current, key_previous, start_index, start_count,
                     local_prefix, remote_address, port_prefix, remote_port, address_write, compare_ack,
                     offset_open, offset_fin};

  formal_cut_lane u_cut (
    .pins(cut_pins),
    .read(cut_read)
  );

endmodule
