// Lemmas on the kinds and ACK flags that reach the reply select, bound into cee_part.
module reply_lemmas (
  input logic         clk,
  input logic [182:0] buffer [8],
  input logic [7:0]   read_select,
  input logic         input_valid,
  input logic         input_segment,
  input logic         input_config,
  input logic         input_token,
  input logic [2:0]   compare_kind,
  input logic [179:0] compare_payload,
  input logic [2:0]   update_kind,
  input logic [3:0]   update_flags
);

  // Only a segment carries the ACK flag to the update stage, so the OPEN bit
  // of the reply table is 0 for every other kind. The proof of the lemmas
  // asserts them, and the miter that rests on them assumes them.
  logic [7:0] entry_holds;
  logic       lemmas;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      entry_holds[entry] = (buffer[entry][182:180] == 3'd0) || !buffer[entry][3];
    end
    lemmas = (!input_valid || input_segment || input_config || input_token)
             && (read_select != 8'd0)
             && ((read_select & (read_select - 8'd1)) == 8'd0)
             && (entry_holds == 8'hff)
             && ((compare_kind == 3'd0) || !compare_payload[3])
             && ((update_kind == 3'd0) || !update_flags[3]);
`ifdef ASSUME_LEMMAS
    assume (lemmas);
`else
    assert (lemmas);
`endif
  end

endmodule

bind cee_part reply_lemmas u_reply_lemmas (.*);
