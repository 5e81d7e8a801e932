// Timer wheel scanner: ticks, due groups, bitmap visits, send starts and announcements.
module cee_timer_scan #(
  parameter int QUEUE_ENTRIES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         initializing,
  input  logic [7:0]   sweep_row,

  // Counter, written in the input stage
  input  logic         counter_write,
  input  logic [30:0]  write_data,
  input  logic         select,           // key select bit, bit 31 of the counter
  output logic [31:0]  counter,

  // Tick period, written in the compare stage
  input  logic         period_write,
  input  logic [23:0]  period_data,

  // Configuration access to a wheel slot in the compare stage
  input  logic         wheel_access,
  input  logic         wheel_write,
  input  logic [7:0]   wheel_slot,
  input  logic [63:0]  wheel_data,
  output logic [63:0]  wheel_read_data,

  // Bitmap visits
  output logic         visit_request,
  output logic [1:0]   visit_bank,
  output logic [7:0]   visit_row,
  input  logic         visit_grant,
  input  logic [127:0] visit_word,

  // Holding queue
  input  logic [3:0]   occupancy,
  output logic         allocate_report,
  output logic [6:0]   report_timeouts,

  // Sends
  output logic         send_valid,
  output logic         prehash_allowed,
  output logic [15:0]  send_index,
  output logic         send_kind,
  input  logic         send_take,

  output logic         seg_out_req
);

  logic [23:0] tick_period;
  logic [23:0] tick_remaining;
  logic        tick;
  logic        tick_held;
  logic [7:0]  slot;
  logic        wheel_start;
  logic        wheel_loading;
  logic [63:0] due;
  logic [63:0] due_next;
  logic        due_empty;                // registered with the due mask
  logic        due_stable;
  logic        group_any;
  logic [5:0]  group;
  logic [3:0]  word;
  logic [9:0]  visit_base;               // {group, word} of the word visited
  logic [9:0]  send_base;                // {group, word} of the word being sent
  logic        visit_read;               // the grant cycle
  logic        visit_loaded;
  logic        visit_counted;
  logic [63:0] send_mask;                // connections of the current word with a send
  logic [63:0] send_kinds;
  logic [6:0]  timeouts;
  logic [7:0]  announce;
  logic [30:0] count;

  // EIGHT-BIT SELECTS
  function automatic logic [7:0] lowest_of_eight(logic [7:0] value);
    logic below;
    below = 1'b0;
    for (int index = 0; index < 8; index++) begin
      lowest_of_eight[index] = value[index] && !below;
      below                  = below || value[index];
    end
  endfunction

  function automatic logic [2:0] encode_eight(logic [7:0] one_hot);
    for (int position_bit = 0; position_bit < 3; position_bit++) begin
      encode_eight[position_bit] = 1'b0;
      for (int index = 0; index < 8; index++) begin
        if (((index >> position_bit) & 1) == 1) begin
          encode_eight[position_bit] = encode_eight[position_bit] || one_hot[index];
        end
      end
    end
  endfunction

  // TICKS
  logic [23:0] tick_remaining_less;
  logic [30:0] count_next;

  cee_prefix_adder #(.WIDTH(24)) u_tick_decrement (
    .a       (tick_remaining),
    .b       ('1),
    .carry_in(1'b0),
    .sum     (tick_remaining_less)
  );

  cee_prefix_adder #(.WIDTH(31)) u_count_increment (
    .a       (count),
    .b       ('0),
    .carry_in(1'b1),
    .sum     (count_next)
  );

  assign tick = (tick_period != 24'd0) && (tick_remaining == 24'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_period    <= '0;
      tick_remaining <= '0;
      tick_held      <= 1'b0;
    end else begin
      if (period_write) begin
        tick_period <= period_data;
      end

      if (tick_period == 24'd0) begin
        tick_remaining <= '0;
      end else if (tick_remaining <= 24'd1) begin
        tick_remaining <= tick_period;
      end else begin
        tick_remaining <= tick_remaining_less;
      end

      // One tick is held while the scanner is busy, and a stopped wheel drops it
      if (tick_period == 24'd0) begin
        tick_held <= 1'b0;
      end else if (wheel_start) begin
        tick_held <= tick && tick_held;
      end else begin
        tick_held <= tick_held || tick;
      end
    end
  end

  // WHEEL
  // The scanner reads the next slot once every due group of the last one has
  // been visited. A configuration access in the same cycle keeps the port and
  // the scanner reads one cycle later.
  assign wheel_start = (tick || tick_held) && !initializing && !wheel_access
                       && !wheel_loading && due_empty;

  cee_sram_counter u_wheel (
    .clk       (clk),
    .enable    (initializing || wheel_access || wheel_start),
    .write     (initializing || (wheel_access && wheel_write)),
    .address   (initializing ? sweep_row : wheel_access ? wheel_slot : slot),
    .write_data(initializing ? 64'd0 : wheel_data),
    .read_data (wheel_read_data)
  );

  // DUE GROUPS
  // The lowest due group is found in two steps, first its byte of the mask
  // and then its bit, so the group register follows the due mask two cycles
  // later and a visit waits for two cycles in which the mask has not changed.
  // A finished group leaves the mask one cycle after its last visit starts,
  // so that the mask does not wait for the grant.
  logic       visit_start;
  logic       group_done;
  logic       group_finished;
  logic       due_change;
  logic       due_change_last;
  logic [7:0] due_bytes;                 // bytes of the mask with a due group
  logic [7:0] due_first;                 // one-hot lowest of them
  logic [7:0] due_first_octet;
  logic       due_any;
  logic [2:0] due_byte;                  // lowest byte with a due group
  logic [7:0] due_octet;                 // its groups

  for (genvar index = 0; index < 8; index++) begin : g_due_byte
    assign due_bytes[index] = due[8*index +: 8] != 8'd0;
  end

  assign due_first = lowest_of_eight(due_bytes);

  always_comb begin
    due_first_octet = '0;
    for (int index = 0; index < 8; index++) begin
      due_first_octet = due_first_octet | ({8{due_first[index]}} & due[8*index +: 8]);
    end
  end

  always_comb begin
    due_next = due;
    if (wheel_loading) begin
      due_next = wheel_read_data;
    end else if (group_finished) begin
      due_next = due & ~(64'd1 << group);
    end
  end

  assign visit_start = visit_request && visit_grant;
  assign group_done  = visit_start && (word == 4'd15);
  assign due_change  = wheel_loading || group_done || group_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot            <= '0;
      wheel_loading   <= 1'b0;
      group_finished  <= 1'b0;
      due             <= '0;
      due_empty       <= 1'b1;
      due_change_last <= 1'b0;
      due_stable      <= 1'b0;
      due_any         <= 1'b0;
      due_byte        <= '0;
      due_octet       <= '0;
      group_any       <= 1'b0;
      group           <= '0;
      word            <= '0;
    end else begin
      if (wheel_start) begin
        slot <= slot + 8'd1;
      end
      wheel_loading  <= wheel_start;
      group_finished <= group_done;

      due             <= due_next;
      due_empty       <= due_next == 64'd0;
      due_change_last <= due_change;
      due_stable      <= !due_change && !due_change_last;

      due_any   <= due_bytes != 8'd0;
      due_byte  <= encode_eight(due_first);
      due_octet <= due_first_octet;
      group_any <= due_any;
      group     <= {due_byte, encode_eight(lowest_of_eight(due_octet))};

      if (visit_start) begin
        word <= word + 4'd1;
      end
    end
  end

  // VISITS
  // A word's sends wait in one of two buffers: the current word, from which
  // sends start, and the next word, which a visit fills while the current one
  // drains, so the next word's announcements come before the current runs
  // out. A visit starts when the next buffer is free and the queue has room
  // for the timeout report it may make. It reads in the grant cycle, writes
  // back and loads a buffer in the next, counts its timeouts in the third and
  // allocates the report and its announcements in the fourth.
  logic [63:0] next_mask;
  logic [63:0] next_kinds;
  logic [9:0]  next_base;
  logic        next_valid;

  assign visit_request = due_stable && group_any && !initializing && !next_valid
                         && !visit_read && !visit_loaded && !visit_counted
                         && (occupancy < 4'(QUEUE_ENTRIES));
  assign visit_bank    = word[1:0];
  assign visit_row     = {group, word[3:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_read    <= 1'b0;
      visit_loaded  <= 1'b0;
      visit_counted <= 1'b0;
    end else begin
      visit_read    <= visit_start;
      visit_loaded  <= visit_read;
      visit_counted <= visit_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_start) begin
      visit_base <= {group, word};
    end
  end

  // Phase bit 1 is set for OPEN and FIN_SENT, which time out. Bit 0 tells a
  // SYN_SENT resend from a CLOSED first send.
  logic [63:0] timed_out;
  logic [63:0] resend;

  for (genvar position = 0; position < 64; position++) begin : g_word
    assign timed_out[position] = visit_word[2*position+1];
    assign resend[position]    = visit_word[2*position];
  end

  // TIMEOUT COUNT
  // The timeout flags are registered as they are read and counted in the
  // next cycle. Counted behind the SRAM's read data and the merge of both
  // pairs' words, the byte counts missed setup at the slow corner.
  logic [63:0] read_timeouts;
  logic [3:0]  byte_count [8];
  logic [4:0]  pair_sum [4];
  logic [5:0]  half_sum [2];
  logic [6:0]  timeout_count;

  cee_gated_register #(.WIDTH(64)) u_read_timeouts (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (visit_read),
    .d      (timed_out),
    .q      (read_timeouts)
  );

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      byte_count[index] = '0;
      for (int position = 0; position < 8; position++) begin
        byte_count[index] = byte_count[index] + 4'(read_timeouts[8*index+position]);
      end
    end
    for (int index = 0; index < 4; index++) begin
      pair_sum[index] = 5'(byte_count[2*index]) + 5'(byte_count[2*index+1]);
    end
    for (int index = 0; index < 2; index++) begin
      half_sum[index] = 6'(pair_sum[2*index]) + 6'(pair_sum[2*index+1]);
    end
    timeout_count = 7'(half_sum[0]) + 7'(half_sum[1]);
  end

  always_ff @(posedge clk) begin
    if (visit_loaded) begin
      timeouts <= timeout_count;
    end
  end

  assign allocate_report = visit_counted && (timeouts != 7'd0);
  assign report_timeouts = timeouts;

  // SENDS
  // Sends leave the current word a byte at a time. The bytes of the word that
  // hold a connection are kept as flags, and the lowest of them moves into
  // the byte register whenever that is empty. The byte's lowest connection
  // moves up into a short queue of three registers, the offered send first,
  // whenever the queue has room, so that the decision to start a send reads
  // only registers. The word register takes the next word once its last byte
  // has moved. A pre-hash send needs a free queue entry, with one kept for
  // the report of a visit asked for or in progress and one more for the next
  // visit, so that held sends never hold back the next word, and none starts
  // in the cycle that allocates the report.
  logic [7:0]  mask_bytes;               // bytes of the current word that have not moved
  logic [7:0]  mask_bytes_loaded;        // bytes of a word that the current register takes
  logic [7:0]  first_byte;               // one-hot
  logic [7:0]  first_octet;
  logic [7:0]  first_kinds;
  logic        pending;                  // a byte of the current word has not moved
  logic        take_byte;
  logic        load_current;
  logic        load_next;
  logic        advance;
  logic        octet_valid;              // the byte register holds a connection
  logic [7:0]  octet;                    // connections of the byte that have not moved up
  logic [7:0]  octet_kinds;
  logic [12:0] octet_base;               // {group, word, byte}
  logic [7:0]  octet_lowest;             // one-hot
  logic        feed;                     // the byte's lowest connection moves up
  logic [16:0] fed;                      // {kind, index} of the connection moving up
  logic [2:0]  ready_valid;              // filled from the bottom, the offered send at 0
  logic [2:0]  ready_land;               // where a connection moving up lands
  logic [16:0] ready [3];

  assign first_byte   = lowest_of_eight(mask_bytes);
  assign pending      = mask_bytes != 8'd0;
  assign take_byte    = pending && !octet_valid;
  assign load_current = visit_read && !pending;
  assign load_next    = visit_read && pending;
  assign advance      = !visit_read && !pending && next_valid;

  for (genvar index = 0; index < 8; index++) begin : g_mask_byte
    assign mask_bytes_loaded[index] = load_current ? (timed_out[8*index +: 8] != 8'hff)
                                                   : (next_mask[8*index +: 8] != 8'd0);
  end

  assign octet_lowest = lowest_of_eight(octet);
  assign feed         = octet_valid && !ready_valid[2];
  assign fed          = {|(octet_lowest & octet_kinds), octet_base, encode_eight(octet_lowest)};
  assign ready_land   = ready_valid ^ {ready_valid[1:0], 1'b1};

  assign send_valid      = ready_valid[0];
  assign prehash_allowed = ready_valid[0] && !visit_counted
                           && ({1'b0, occupancy} + 5'(visit_request || visit_read || visit_loaded) + 5'd1
                               < 5'(QUEUE_ENTRIES));
  assign {send_kind, send_index} = ready[0];
  assign counter         = {select, count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_bytes  <= '0;
      octet_valid <= 1'b0;
      next_valid  <= 1'b0;
      ready_valid <= '0;
    end else begin
      if (load_current || advance) begin
        mask_bytes <= mask_bytes_loaded;
      end else if (take_byte) begin
        mask_bytes <= mask_bytes & ~first_byte;
      end

      if (take_byte) begin
        octet_valid <= 1'b1;
      end else if (feed) begin
        octet_valid <= (octet & ~octet_lowest) != 8'd0;
      end

      if (load_next) begin
        next_valid <= 1'b1;
      end else if (advance) begin
        next_valid <= 1'b0;
      end

      if (send_take) begin
        ready_valid <= {1'b0, ready_valid[2:1]} | ({3{feed}} & {1'b0, ready_land[2:1]});
      end else begin
        ready_valid <= ready_valid | ({3{feed}} & ready_land);
      end
    end
  end

  always_comb begin
    first_octet = '0;
    first_kinds = '0;
    for (int index = 0; index < 8; index++) begin
      first_octet = first_octet | ({8{first_byte[index]}} & send_mask[8*index +: 8]);
      first_kinds = first_kinds | ({8{first_byte[index]}} & send_kinds[8*index +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (take_byte) begin
      octet       <= first_octet;
      octet_kinds <= first_kinds;
      octet_base  <= {send_base, encode_eight(first_byte)};
    end else if (feed) begin
      octet <= octet & ~octet_lowest;
    end
  end

  // A started send shifts the queue down, and a connection moving up lands
  // in the first free register after the shift.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (send_take) begin
        if (index == 2 || (feed && ready_land[index+1])) begin
          ready[index] <= fed;
        end else begin
          ready[index] <= ready[(index + 1) % 3];
        end
      end else if (feed && ready_land[index]) begin
        ready[index] <= fed;
      end
    end
  end

  // The counter loads through a clock gate, so that the start decision
  // reaches only the gate's enable and not the increment's carry chain.
  cee_gated_register #(.WIDTH(31)) u_count (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (send_take || counter_write || !rst_n),
    .d      (!rst_n ? 31'd0 : counter_write ? write_data : count_next),
    .q      (count)
  );

  cee_gated_register #(.WIDTH(138)) u_current (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_current || advance),
    .d      (load_current ? {~timed_out, resend, visit_base} : {next_mask, next_kinds, next_base}),
    .q      ({send_mask, send_kinds, send_base})
  );

  cee_gated_register #(.WIDTH(138)) u_next (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_next),
    .d      ({~timed_out, resend, visit_base}),
    .q      ({next_mask, next_kinds, next_base})
  );

  // ANNOUNCEMENTS
  // Every send and every timeout report is announced with one pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce    <= '0;
      seg_out_req <= 1'b0;
    end else begin
      announce <= announce - 8'(announce != 8'd0)
                + (visit_counted ? 8'd64 - 8'(timeouts) + 8'(timeouts != 7'd0) : 8'd0);
      seg_out_req <= announce != 8'd0;
    end
  end

endmodule
