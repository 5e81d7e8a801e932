// Lemmas on the scanner's visit order, bound into cee_part.
module visit_lemmas (
  input logic        clk,
  input logic        visit_grant,
  input logic [1:0]  visit_bank,
  input logic [7:0]  visit_row,
  input logic [7:0]  visit_held_row,
  input logic [3:0]  word,
  input logic [5:0]  group,
  input logic [63:0] due,
  input logic        due_empty,
  input logic        due_stable,
  input logic        due_change_last,
  input logic        due_any,
  input logic        group_any,
  input logic        wheel_loading,
  input logic        group_finished,
  input logic [2:0]  due_byte,
  input logic [7:0]  due_octet,
  input logic [7:0]  due_first,
  input logic [7:0]  due_first_octet
);

  // The four words of a row are visited in bank order, so a bank 3 visit
  // reads the row of the bank 2 visit before it. That holds because a group
  // keeps the due mask, and so the group register, unchanged from its first
  // visit to its last. The proof of the lemmas asserts them, and the
  // correspondence that rests on them assumes them.
  function automatic logic [2:0] position_of(logic [7:0] one_hot);
    position_of = '0;
    for (int index = 0; index < 8; index++) begin
      if (one_hot[index]) position_of = 3'(index);
    end
  endfunction

  function automatic logic [5:0] lowest_group(logic [63:0] mask);
    lowest_group = '0;
    for (int index = 63; index >= 0; index--) begin
      if (mask[index]) lowest_group = 6'(index);
    end
  endfunction

  logic lemmas;

  always_comb begin
    lemmas = (due_empty == (due == 64'd0))
             && (due_change_last || ((due_byte == position_of(due_first)) && (due_octet == due_first_octet)
                                     && (due_any == (due != 64'd0))))
             && (!due_stable || (!due_change_last && !group_finished && (group_any == (due != 64'd0))
                                 && ((due == 64'd0) || ((group == lowest_group(due)) && !wheel_loading))))
             && ((word == 4'd0) || (due_stable && !wheel_loading && !group_finished && due[group]))
             && ((word[1:0] == 2'd0) || (visit_held_row == {group, word[3:2]}))
             && (!(visit_grant && (visit_bank == 2'd3)) || (visit_row == visit_held_row));
`ifdef ASSUME_LEMMAS
    assume (lemmas);
`else
    assert (lemmas);
`endif
  end

endmodule

bind cee_part visit_lemmas u_visit_lemmas (
  .clk            (clk),
  .visit_grant    (visit_grant),
  .visit_bank     (visit_bank),
  .visit_row      (visit_row),
  .visit_held_row (u_bitmap.visit_held_row),
  .word           (u_scan.word),
  .group          (u_scan.group),
  .due            (u_scan.due),
  .due_empty      (u_scan.due_empty),
  .due_stable     (u_scan.due_stable),
  .due_change_last(u_scan.due_change_last),
  .due_any        (u_scan.due_any),
  .group_any      (u_scan.group_any),
  .wheel_loading  (u_scan.wheel_loading),
  .group_finished (u_scan.group_finished),
  .due_byte       (u_scan.due_byte),
  .due_octet      (u_scan.due_octet),
  .due_first      (u_scan.due_first),
  .due_first_octet(u_scan.due_first_octet)
);
