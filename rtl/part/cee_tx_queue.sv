// Holding queue of sends and timeout reports with token reservation.
module cee_tx_queue #(
  parameter int QUEUE_DEPTH  = 6,
  parameter int LANE_ENTRIES = 8      // entries for sends still in the lane
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Allocation, at most one a cycle
  input  logic        allocate_send,     // a send enters the lane
  input  logic [15:0] send_index,
  input  logic [31:0] send_count,        // the counter, taken only by a send that finds no send held
  input  logic        send_kind,         // 0 syn, 1 syn_resend
  input  logic        allocate_report,
  input  logic [6:0]  report_timeouts,

  // Hash of the oldest send in flight
  input  logic        complete,
  input  logic [31:0] complete_digest,

  // Writes at the end of this cycle, and sends started by tokens
  input  logic        address_write,
  input  logic        count_write,       // counter or key write
  input  logic        fresh_send,
  output logic        stale,             // a send hashed before the last address write is held
  output logic        hold_sends,        // no send may enter the queue

  // Tokens and silent slots
  input  logic        reserve,           // a token asks for an item
  output logic        unreserved,        // an item is queued or in flight and not reserved
  output logic        popped,            // the head leaves in this cycle
  input  logic        pop_reserved,      // a reserving token takes the head
  input  logic        silent_slot,       // a silent outcome may take the head, late in the cycle
  output logic        head_free,         // the head is present and no reservation is outstanding
  output logic        report_first,      // the head is an unreserved timeout report

  // Head
  output logic        head_report,
  output logic        head_kind,
  output logic [15:0] head_index,
  output logic [31:0] head_count,
  output logic [31:0] head_value,        // digest, or the timeout count of a report
  output logic        head_stale,
  output logic [3:0]  occupancy          // queued and in-flight items
);

  localparam int         ENTRIES = QUEUE_DEPTH + LANE_ENTRIES;
  localparam logic [3:0] LAST    = 4'(ENTRIES - 1);
  localparam int         INDEX   = $clog2(ENTRIES);     // entry index bits of a pointer

  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [3:0]         reserved;
  logic [ENTRIES-1:0] present;
  logic [ENTRIES-1:0] held;                // allocated and not yet popped
  logic [ENTRIES-1:0] stale_entry;
  logic [ENTRIES-1:0] send_entry;          // held and a send
  logic               sends_held;
  logic               chain_broken;        // the held sends' counts cannot be followed
  logic [2:0]         fresh_run;           // sends started by tokens since the last send into the queue
  logic [31:0]        last_count;          // count of the send before the oldest held one
  logic [1:0]         head_skip;
  logic [ENTRIES-1:0] allocate_entry;
  logic [ENTRIES-1:0] pop_entry;
  logic [ENTRIES-1:0] value_entry;
  logic               reserve_granted;
  logic               silent_popped;      // a silent slot took the head in the last cycle
  logic               pop;

  logic [19:0]        entry_item [ENTRIES];    // {report, kind, index, skip}
  logic [31:0]        entry_value [ENTRIES];

  // RESERVATION
  // A silent slot learns late in its cycle that it is silent, so the head it
  // takes leaves the queue in the next cycle, in which no slot reaches the
  // queue. Only a token's reservation in that cycle must already count it,
  // and the occupancy seen by the scanner then is one high, which can only
  // hold back a pre-hash send for a cycle.
  assign unreserved      = {1'b0, occupancy} > {1'b0, reserved} + 5'(silent_popped);
  assign reserve_granted = reserve && unreserved;

  // A silent slot takes the head only when no token holds a reservation,
  // including one taken in this cycle, so every reservation finds its item.
  // Tokens reserve reports, and sends when the scanner offers none or the
  // oldest item has waited its limit of tokens.
  assign head_free = (occupancy != 4'd0) && present[read_pointer[INDEX-1:0]] && (reserved == 4'd0) && !reserve_granted;

  // A token serves the oldest unreserved item before a fresh send when that
  // item is a timeout report, so that reports leave in their order among the
  // queue's items and do not wait for the scanner to run dry.
  logic [4:0] unreserved_offset;
  logic [3:0] unreserved_position;

  assign unreserved_offset   = {1'b0, read_pointer} + {1'b0, reserved} + 5'(silent_popped);
  assign unreserved_position = 4'((unreserved_offset >= 5'(ENTRIES)) ? unreserved_offset - 5'(ENTRIES)
                                                                     : unreserved_offset);
  assign report_first = unreserved && entry_item[unreserved_position[INDEX-1:0]][19];

  // COMPLETION
  // Sends finish in the order they entered the lane, and reports are present
  // from allocation, so the oldest allocated entry not yet present is the send
  // that finishes.
  always_comb begin
    logic [3:0] position;
    logic       found;

    value_entry = '0;
    found       = 1'b0;
    position    = read_pointer;
    for (int offset = 0; offset < ENTRIES; offset++) begin
      if (!found && (4'(offset) < occupancy) && !present[position[INDEX-1:0]]) begin
        value_entry[position[INDEX-1:0]] = complete;
        found                 = 1'b1;
      end
      position = (position == LAST) ? 4'd0 : position + 4'd1;
    end

    allocate_entry = '0;
    allocate_entry[write_pointer[INDEX-1:0]] = allocate_send || allocate_report;
    if (allocate_report) begin
      value_entry[write_pointer[INDEX-1:0]] = 1'b1;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    cee_gated_register #(.WIDTH(20)) u_item (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (allocate_entry[entry]),
      .d      ({allocate_report, send_kind, send_index, fresh_run[1:0]}),
      .q      (entry_item[entry])
    );

    cee_gated_register #(.WIDTH(32)) u_value (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (value_entry[entry]),
      .d      ((allocate_report && allocate_entry[entry]) ? {25'd0, report_timeouts} : complete_digest),
      .q      (entry_value[entry])
    );
  end

  // POINTERS AND COUNTS
  assign pop       = pop_reserved || silent_popped;
  assign popped    = pop;
  assign pop_entry = ENTRIES'(pop) << read_pointer[INDEX-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      reserved      <= '0;
      present       <= '0;
      held          <= '0;
      silent_popped <= 1'b0;
    end else begin
      if (allocate_send || allocate_report) begin
        write_pointer <= (write_pointer == LAST) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? 4'd0 : read_pointer + 4'd1;
      end
      occupancy     <= occupancy + 4'(allocate_send || allocate_report) - 4'(pop);
      reserved      <= reserved + 4'(reserve_granted) - 4'(pop_reserved);
      present       <= (present & ~allocate_entry) | value_entry;
      held          <= (held | allocate_entry) & ~pop_entry;
      silent_popped <= silent_slot && head_free;
    end
  end

  // STALE SENDS
  // An address write marks every send then held, and one entering the lane
  // in the same cycle, since their digests use the values before the write.
  // Reports carry no tuple and are never marked.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_stale
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale_entry[entry] <= 1'b0;
      end else if (allocate_entry[entry]) begin
        stale_entry[entry] <= address_write && allocate_send;
      end else if (pop_entry[entry]) begin
        stale_entry[entry] <= 1'b0;
      end else if (address_write && held[entry] && !entry_item[entry][19]) begin
        stale_entry[entry] <= 1'b1;
      end
    end

    assign send_entry[entry] = held[entry] && !entry_item[entry][19];
  end

  assign sends_held = |send_entry;
  assign stale      = |(stale_entry & held);

  // COUNTS
  // An entry keeps no count. Each held send knows how many sends tokens
  // started between it and the held send before it (its skip, up to 3), so
  // the head's count follows from the last send's. A counter write, a key
  // write or a fourth send started by a token while sends are held breaks
  // that sequence, and then no send may enter the queue until the held sends
  // have left. The first send into a queue without sends takes the counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_broken <= 1'b0;
      fresh_run    <= '0;
      last_count   <= '0;
    end else begin
      chain_broken <= (chain_broken && sends_held)
                      || (count_write && (sends_held || allocate_send))
                      || (fresh_send && (fresh_run >= 3'd3) && sends_held);
      if (allocate_send) begin
        fresh_run <= '0;
      end else if (fresh_send && (fresh_run != 3'd4)) begin
        fresh_run <= fresh_run + 3'd1;
      end
      if (allocate_send && !sends_held) begin
        last_count <= {send_count[31], send_count[30:0] - 31'd1 - 31'(fresh_run[1:0])};
      end else if (pop && !head_report) begin
        last_count <= head_count;
      end
    end
  end

  // Bit 31 is the key select, which the count's increment leaves alone
  assign head_count = {last_count[31], last_count[30:0] + 31'd1 + 31'(head_skip)};

  assign hold_sends = stale || (chain_broken && sends_held);

  // HEAD
  assign {head_report, head_kind, head_index, head_skip} = entry_item[read_pointer[INDEX-1:0]];
  assign head_value = entry_value[read_pointer[INDEX-1:0]];
  assign head_stale = stale_entry[read_pointer[INDEX-1:0]];

endmodule
