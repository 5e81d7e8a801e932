// Connection emulation partition: hash lane, bitmap, timer wheel and holding queue.
`ifndef CEE_QUEUE_DEPTH
`define CEE_QUEUE_DEPTH 4
`endif

module cee_part #(
  parameter int QUEUE_DEPTH = `CEE_QUEUE_DEPTH   // set by the top-level depth bench alone
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seg_in_valid,
  input  logic [255:0] seg_in_data,
  output logic         seg_out_valid,
  output logic [255:0] seg_out_data,
  output logic         seg_out_req,
  input  logic         scan_en,
  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // DESCRIPTOR KINDS IN THE SIDE BUFFER
  localparam logic [2:0] KIND_SEGMENT  = 3'd0;
  localparam logic [2:0] KIND_REGISTER = 3'd1;
  localparam logic [2:0] KIND_WHEEL    = 3'd2;
  localparam logic [2:0] KIND_BITMAP   = 3'd3;
  localparam logic [2:0] KIND_INVALID  = 3'd4;
  localparam logic [2:0] KIND_RESERVED = 3'd5;   // token served from the queue
  localparam logic [2:0] KIND_FRESH    = 3'd6;   // token served by a send started with it
  localparam logic [2:0] KIND_EMPTY    = 3'd7;   // token with nothing to serve

  // RECEIVE EVENTS
  localparam logic [3:0] EVENT_OPENED       = 4'd0;
  localparam logic [3:0] EVENT_DATA         = 4'd1;
  localparam logic [3:0] EVENT_PURE_ACK     = 4'd2;
  localparam logic [3:0] EVENT_FIN_RECEIVED = 4'd3;
  localparam logic [3:0] EVENT_CLOSED       = 4'd4;
  localparam logic [3:0] EVENT_RESET        = 4'd5;
  localparam logic [3:0] EVENT_LATE_FIN     = 4'd6;
  localparam logic [3:0] EVENT_CLOSED_DROP  = 4'd7;
  localparam logic [3:0] EVENT_CHECK_FAILED = 4'd8;

  // PHASES
  localparam logic [1:0] PHASE_CLOSED   = 2'd0;
  localparam logic [1:0] PHASE_SYN_SENT = 2'd1;
  localparam logic [1:0] PHASE_OPEN     = 2'd2;
  localparam logic [1:0] PHASE_FIN_SENT = 2'd3;

  // The side buffer holds a descriptor from the input stage until it is read
  // four cycles before the output register. Descriptors come at most one a
  // slot and stay 15 cycles, so eight entries are enough.
  localparam int BUFFER_DEPTH = 8;
  localparam int ENTRY_WIDTH  = 183;             // {kind, payload}
  localparam int TRANSIT      = 15;              // input stage to buffer read

  // The holding queue keeps eight entries for sends in the lane beside the
  // depth, since under receive traffic a send starts at most once a slot and
  // holds its entry through the 16 stages and its wait for a silent slot.
  localparam int LANE_ENTRIES  = 8;
  localparam int QUEUE_ENTRIES = QUEUE_DEPTH + LANE_ENTRIES;

  assign scan_out = '0;

  // DEPTH CHECK
  if ((QUEUE_DEPTH < 4) || (QUEUE_DEPTH > 7)) begin : g_depth_check
    $error("cee_part: QUEUE_DEPTH %0d is outside the accepted 4 to 7", QUEUE_DEPTH);
  end

  // RESET PIN REGISTER
  // The second stage of the top's reset branch stands at the pin, so that the
  // reset reaches the partition's logic from a register and not from a port.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT STAGE
  logic         input_valid;
  logic         input_segment;
  logic         input_config;
  logic         input_token;
  logic         input_other;               // complement of input_segment for the lane's group select
  logic [253:0] input_data;                 // the type is kept only as flags

  // The type flags are decoded at the port, because the segment flag selects
  // the lane's first message word ahead of the first adders and the flags
  // select the side buffer's write data. The group bits of the lane's first
  // word have a select register of their own, kept as the complement of the
  // segment flag so that synthesis does not merge the two.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid   <= 1'b0;
      input_segment <= 1'b0;
      input_config  <= 1'b0;
      input_token   <= 1'b0;
      input_other   <= 1'b1;
    end else begin
      input_valid   <= seg_in_valid;
      input_segment <= seg_in_valid && (seg_in_data[255:254] == 2'd0);
      input_config  <= seg_in_valid && (seg_in_data[255:254] == 2'd1);
      input_token   <= seg_in_valid && (seg_in_data[255:254] == 2'd2);
      input_other   <= !(seg_in_valid && (seg_in_data[255:254] == 2'd0));
    end
  end

  cee_gated_register #(.WIDTH(254)) u_input (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (seg_in_valid),
    .d      (seg_in_data[253:0]),
    .q      (input_data)
  );

  logic [15:0]  input_index;
  logic [15:0]  input_request;
  logic [31:0]  input_seq;
  logic [31:0]  input_ack;
  logic [31:0]  input_tsval;
  logic [31:0]  input_tsecr;
  logic [15:0]  input_length;
  logic [3:0]   input_flags;                   // ACK RST SYN FIN
  logic         input_write;
  logic [7:0]   input_tag;
  logic [15:0]  input_address;
  logic [127:0] input_config_data;

  assign input_index       = input_data[253:238];
  assign input_request     = input_data[237:222];
  assign input_seq         = input_data[221:190];
  assign input_ack         = input_data[189:158];
  assign input_tsval       = input_data[157:126];
  assign input_tsecr       = input_data[125:94];
  assign input_length      = input_data[93:78];
  assign input_flags       = {input_data[76], input_data[74:72]};
  assign input_write       = input_data[253];
  assign input_tag         = input_data[247:240];
  assign input_address     = input_data[239:224];
  assign input_config_data = input_data[127:0];

  logic is_segment;
  logic is_config;
  logic is_token;

  assign is_segment = input_segment;
  assign is_config  = input_config;
  assign is_token   = input_token;

  // CONFIGURATION DECODE
  logic address_key;
  logic address_local;
  logic address_remote;
  logic address_tick;
  logic address_counter;
  logic address_register;
  logic address_wheel;
  logic address_bitmap;

  assign address_key      = input_address == 16'h000;
  assign address_local    = input_address == 16'h001;
  assign address_remote   = input_address == 16'h002;
  assign address_tick     = input_address == 16'h003;
  assign address_counter  = input_address == 16'h004;
  assign address_register = address_key || address_local || address_remote || address_tick || address_counter;
  assign address_wheel    = input_address[15:8] == 8'h01;
  assign address_bitmap   = input_address[15:10] == 6'b000001;

  logic register_write;
  logic key_write;
  logic local_write;
  logic remote_write;

  assign register_write = is_config && input_write;
  assign key_write      = register_write && address_key;
  assign local_write    = register_write && address_local;
  assign remote_write   = register_write && address_remote;

  // PARTITION REGISTERS
  // A write applies from the next descriptor, so it lands at the end of the
  // input stage. Reset clears every register through its load enable.
  logic [63:0] key_current;
  logic [63:0] key_previous;
  logic        select;
  logic [31:0] local_address;
  logic [15:0] lport_base;
  logic [31:0] remote_address;
  logic [15:0] remote_port;
  logic [23:0] tick_period;               // read-back copy
  logic [31:0] counter;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= 1'b0;
    end else if (key_write) begin
      select <= !select;
    end
  end

  cee_gated_register #(.WIDTH(128)) u_keys (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (key_write || !reset_n),
    .d      (reset_n ? {key_current, input_config_data[63:0]} : 128'd0),
    .q      ({key_previous, key_current})
  );

  cee_gated_register #(.WIDTH(48)) u_local (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (local_write || !reset_n),
    .d      (reset_n ? input_config_data[47:0] : 48'd0),
    .q      ({lport_base, local_address})
  );

  cee_gated_register #(.WIDTH(48)) u_remote (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (remote_write || !reset_n),
    .d      (reset_n ? input_config_data[47:0] : 48'd0),
    .q      ({remote_port, remote_address})
  );

  // A read returns the period from the next descriptor, while the scanner
  // takes it in the compare stage, after every earlier wheel and bitmap access.
  cee_gated_register #(.WIDTH(24)) u_tick_period (
    .clk    (clk),
    .scan_en(scan_en),
    .enable ((register_write && address_tick) || !reset_n),
    .d      (reset_n ? input_config_data[23:0] : 24'd0),
    .q      (tick_period)
  );

  // SEND TUPLE
  // A send leaves with the address values that its digest used. Sends held
  // across an address write keep the values from before it, and no send
  // enters the queue while such sends are held, so one earlier copy serves.
  logic        address_write;
  logic        queue_stale;
  logic        queue_hold;                  // no send may enter the holding queue
  logic [79:0] tuple_current;               // {local_address[31:6], lport_base[15:10], remote_address, remote_port}
  logic [79:0] tuple_previous;

  assign address_write = local_write || remote_write;
  assign tuple_current = {local_address[31:6], lport_base[15:10], remote_address, remote_port};

  cee_gated_register #(.WIDTH(80)) u_tuple_previous (
    .clk    (clk),
    .scan_en(scan_en),
    .enable ((address_write && !queue_stale) || !reset_n),
    .d      (reset_n ? tuple_current : 80'd0),
    .q      (tuple_previous)
  );

  logic [127:0] register_value;

  always_comb begin
    register_value = '0;
    if (address_local) begin
      register_value[47:0] = {lport_base, local_address};
    end
    if (address_remote) begin
      register_value[47:0] = {remote_port, remote_address};
    end
    if (address_tick) begin
      register_value[23:0] = tick_period;
    end
    if (address_counter) begin
      register_value[31:0] = counter;
    end
  end

  // TOKENS AND LANE ENTRY
  // A token takes a timeout report at the head of the queue, else starts the
  // next send in the lane now, else takes the oldest unreserved item of the
  // queue, queued or still in the lane, else has nothing. The queue's sends
  // are then left to the silent slots, since a reservation holds its item
  // for the 17 cycles to the token's merge slot.
  // Any lane cycle left free starts a send ahead of its token while the queue
  // has room.
  logic        queue_unreserved;
  logic        queue_popped;
  logic        report_first;
  logic        send_valid;
  logic        prehash_allowed;
  logic [15:0] send_index;
  logic        send_kind;
  logic        token_asks;
  logic        token_reserve;
  logic        token_fresh;
  logic        prehash;
  logic        send_take;

  // A busy scanner always offers a send, and without silent slots the
  // queue's items would wait for it to run dry. So the token after
  // PASS_LIMIT tokens that passed over the oldest unreserved item takes that
  // item, and a send waits a bounded number of tokens.
  localparam logic [2:0] PASS_LIMIT = 3'd4;

  logic [2:0] passed;                       // tokens that passed over the oldest unreserved item
  logic       token_due;

  assign token_due     = (passed == PASS_LIMIT) && queue_unreserved;
  assign token_fresh   = is_token && send_valid && !report_first && !token_due;
  assign token_asks    = is_token && (report_first || !send_valid || token_due);
  assign token_reserve = token_asks && queue_unreserved;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      passed <= '0;
    end else if (!queue_unreserved || token_reserve || queue_popped) begin
      passed <= '0;
    end else if (token_fresh) begin
      passed <= passed + 3'd1;
    end
  end
  assign prehash       = !is_segment && !token_fresh && prehash_allowed && !queue_hold;
  assign send_take     = token_fresh || prehash;

  logic        lane_done;
  logic [31:0] lane_digest;
  logic        match_syn;
  logic        match_open;
  logic        match_fin;
  logic [16:0] offset_open;
  logic [16:0] offset_fin;
  logic [31:0] compare_ack;

  cee_hash_lane u_lane (
    .clk           (clk),
    .rst_n           (reset_n),
    .scan_en       (scan_en),
    .start         (is_segment || send_take),
    .start_previous(is_segment && (input_tsecr[31] != select)),
    .key_current   (key_current),
    .key_previous  (key_previous),
    .start_index   ({input_other ? send_index[15:10] : input_index[15:10],
                     is_segment ? input_index[9:0] : send_index[9:0]}),
    .start_count   (is_segment ? input_tsecr : counter),
    .local_prefix  (local_address[31:6]),
    .remote_address(remote_address),
    .port_prefix   (lport_base[15:10]),
    .remote_port   (remote_port),
    .address_write (address_write),
    .compare_ack   (compare_ack),
    .offset_open   (offset_open),
    .offset_fin    (offset_fin),
    .done          (lane_done),
    .digest        (lane_digest),
    .match_syn     (match_syn),
    .match_open    (match_open),
    .match_fin     (match_fin)
  );

  // SIDE BUFFER WRITE
  // Payload {index, request, seq, ack, tsval, tsecr, length, ACK RST SYN FIN}.
  // Configuration keeps {address, write, tag} in the first two fields and its
  // data, or the register read, in the next four. A token keeps the offered
  // send's index, counter, address values and kind, which only a fresh send
  // uses, so that the data does not wait for the decision to start it.
  logic [2:0]   entry_kind;
  logic [179:0] entry_payload;

  always_comb begin
    entry_kind    = KIND_EMPTY;
    entry_payload = {input_index, input_request, input_seq, input_ack, input_tsval, input_tsecr,
                     input_length, input_flags};
    if (is_segment) begin
      entry_kind = KIND_SEGMENT;
    end else if (is_config) begin
      if (address_register) begin
        entry_kind = KIND_REGISTER;
      end else if (address_wheel) begin
        entry_kind = KIND_WHEEL;
      end else if (address_bitmap) begin
        entry_kind = KIND_BITMAP;
      end else begin
        entry_kind = KIND_INVALID;
      end
      entry_payload = {input_address, 7'd0, input_write, input_tag,
                       input_write ? input_config_data : register_value, 20'd0};
    end else if (is_token) begin
      entry_payload = {send_index, 16'd0, counter, tuple_current, 35'd0, send_kind};
      if (token_reserve) begin
        entry_kind = KIND_RESERVED;
      end else if (token_fresh) begin
        entry_kind = KIND_FRESH;
      end
    end
  end

  // The pointers are one-hot: the read select drives every bit of an entry.
  logic [BUFFER_DEPTH-1:0] write_select;
  logic [BUFFER_DEPTH-1:0] read_select;
  logic [TRANSIT:1]        transit;
  logic [ENTRY_WIDTH-1:0]  buffer [BUFFER_DEPTH];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= BUFFER_DEPTH'(1);
      read_select  <= BUFFER_DEPTH'(1);
      transit      <= '0;
    end else begin
      if (input_valid) begin
        write_select <= {write_select[BUFFER_DEPTH-2:0], write_select[BUFFER_DEPTH-1]};
      end
      if (transit[TRANSIT]) begin
        read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
      end
      transit <= {transit[TRANSIT-1:1], input_valid};
    end
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    cee_gated_register #(.WIDTH(ENTRY_WIDTH)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (input_valid && write_select[entry]),
      .d      ({entry_kind, entry_payload}),
      .q      (buffer[entry])
    );
  end

  // SIDE BUFFER READ, FOUR CYCLES BEFORE THE OUTPUT
  logic [2:0]   exit_kind;
  logic [179:0] exit_payload;
  logic [15:0]  exit_request;

  logic [16:0]  exit_offset_open;
  logic [16:0]  exit_offset_fin;

  always_comb begin
    {exit_kind, exit_payload} = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      {exit_kind, exit_payload} = {exit_kind, exit_payload} | ({ENTRY_WIDTH{read_select[entry]}} & buffer[entry]);
    end
  end

  assign exit_request              = exit_payload[163:148];

  // The kind and banks of the descriptor that leaves in the next cycle are
  // read a cycle early, for the scanner's bank grant.
  logic [BUFFER_DEPTH-1:0] following_select;
  logic [2:0]              following_kind;
  logic [3:0]              following_banks;  // {segment bank, bitmap word bank}

  assign following_select = transit[TRANSIT] ? {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]}
                                             : read_select;

  always_comb begin
    {following_kind, following_banks} = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      {following_kind, following_banks} = {following_kind, following_banks}
                                          | ({7{following_select[entry]}}
                                             & {buffer[entry][182:180], buffer[entry][171:170], buffer[entry][165:164]});
    end
  end

  // Offsets 1 + R and 2 + R of the acknowledgment checks
  cee_prefix_adder #(.WIDTH(17)) u_offset_open (
    .a       ({1'b0, exit_request}),
    .b       (17'd0),
    .carry_in(1'b1),
    .sum     (exit_offset_open)
  );

  cee_prefix_adder #(.WIDTH(17)) u_offset_fin (
    .a       ({1'b0, exit_request}),
    .b       (17'd1),
    .carry_in(1'b1),
    .sum     (exit_offset_fin)
  );

  // COMPARE STAGE
  logic         compare_valid;
  logic [2:0]   compare_kind;
  logic [179:0] compare_payload;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= transit[TRANSIT];
    end
  end

  // Reset clears this stage, so its data is zero through the initialization
  // sweep, which writes it to the bitmaps and the wheel.
  cee_gated_register #(.WIDTH(3 + 180 + 34)) u_compare (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (transit[TRANSIT] || !reset_n),
    .d      (reset_n ? {exit_kind, exit_payload, exit_offset_open, exit_offset_fin} : 217'd0),
    .q      ({compare_kind, compare_payload, offset_open, offset_fin})
  );

  logic [15:0]  compare_index;
  logic [15:0]  compare_seq;                 // lower half of seq_in
  logic [15:0]  compare_length;
  logic         compare_fin;
  logic         compare_write;
  logic         compare_segment;
  logic         compare_bitmap;
  logic [127:0] compare_data;
  logic [16:0]  ack_low;

  assign compare_index   = compare_payload[179:164];
  assign compare_seq     = compare_payload[131:116];
  assign compare_ack     = compare_payload[115:84];
  assign compare_length  = compare_payload[19:4];
  assign compare_fin     = compare_payload[0];
  assign compare_write   = compare_payload[156];
  assign compare_data    = compare_payload[147:20];
  assign compare_segment = compare_valid && (compare_kind == KIND_SEGMENT);
  assign compare_bitmap  = compare_valid && (compare_kind == KIND_BITMAP);

  // Reply acknowledgment seq_in + length_in, with one more for a FIN: the
  // lower half and its carry here, the upper half in the update stage.
  cee_prefix_adder #(.WIDTH(17)) u_ack_low (
    .a       ({1'b0, compare_seq}),
    .b       ({1'b0, compare_length}),
    .carry_in(compare_fin),
    .sum     (ack_low)
  );

  // BITMAP AND WHEEL
  logic         initializing;
  logic [7:0]   sweep_row;
  logic [7:0]   bank_phase;
  logic [127:0] access_word;
  logic [63:0]  wheel_read_data;
  logic         visit_request;
  logic [1:0]   visit_bank;
  logic [7:0]   visit_row;
  logic         visit_grant;
  logic [127:0] visit_word;
  logic [7:0]   next_phase;
  logic [15:0]  update_index;

  cee_bitmap_ctrl u_bitmap (
    .clk            (clk),
    .rst_n            (reset_n),
    .scan_en        (scan_en),
    .initializing   (initializing),
    .sweep_row      (sweep_row),
    .access         (compare_segment || compare_bitmap),
    .access_update  (compare_segment),
    .access_write   (compare_bitmap && compare_write),
    .access_bank    (compare_segment ? compare_index[7:6] : compare_index[1:0]),
    .access_row     (compare_segment ? compare_index[15:8] : compare_index[9:2]),
    .access_position(compare_index[5:0]),
    .access_data    (compare_data),
    .upcoming       (transit[TRANSIT] && ((exit_kind == KIND_SEGMENT) || (exit_kind == KIND_BITMAP))),
    .upcoming_bank  ((exit_kind == KIND_SEGMENT) ? exit_payload[171:170] : exit_payload[165:164]),
    .upcoming_config(exit_kind == KIND_BITMAP),
    .following      (transit[TRANSIT-1] && ((following_kind == KIND_SEGMENT) || (following_kind == KIND_BITMAP))),
    .following_bank ((following_kind == KIND_SEGMENT) ? following_banks[3:2] : following_banks[1:0]),
    .next_phase     (next_phase),
    .bank_phase     (bank_phase),
    .access_word    (access_word),
    .visit_request  (visit_request),
    .visit_bank     (visit_bank),
    .visit_row      (visit_row),
    .visit_grant    (visit_grant),
    .visit_word     (visit_word)
  );

  logic [3:0]  occupancy;
  logic        allocate_report;
  logic [6:0]  report_timeouts;

  cee_timer_scan #(.QUEUE_ENTRIES(QUEUE_ENTRIES)) u_scan (
    .clk              (clk),
    .rst_n              (reset_n),
    .scan_en          (scan_en),
    .initializing     (initializing),
    .sweep_row        (sweep_row),
    .counter_write    (register_write && address_counter),
    .write_data       (input_config_data[30:0]),
    .select           (select),
    .counter          (counter),
    .period_write     (compare_valid && (compare_kind == KIND_REGISTER) && compare_write
                       && (compare_index == 16'h003)),
    .period_data      (compare_data[23:0]),
    .wheel_access     (compare_valid && (compare_kind == KIND_WHEEL)),
    .wheel_write      (compare_write),
    .wheel_slot       (compare_index[7:0]),
    .wheel_data       (compare_data[63:0]),
    .wheel_read_data  (wheel_read_data),
    .visit_request    (visit_request),
    .visit_bank       (visit_bank),
    .visit_row        (visit_row),
    .visit_grant      (visit_grant),
    .visit_word       (visit_word),
    .occupancy        (occupancy),
    .allocate_report  (allocate_report),
    .report_timeouts  (report_timeouts),
    .send_valid       (send_valid),
    .prehash_allowed  (prehash_allowed),
    .send_index       (send_index),
    .send_kind        (send_kind),
    .send_take        (send_take),
    .seg_out_req      (seg_out_req)
  );

  // UPDATE STAGE
  logic         update_valid;
  logic [2:0]   update_kind;
  logic [15:0]  update_request;
  logic [31:0]  update_slot_a;               // seq_in, or configuration data[127:96], or a send's counter
  logic [31:0]  update_ack;
  logic [31:0]  update_tsval;
  logic [31:0]  update_tsecr;
  logic [16:0]  update_ack_low;              // {carry, lower half} of seq_in + length_in + FIN
  logic         update_data;                 // length_in > 0
  logic [3:0]   update_flags;                // ACK RST SYN FIN

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= compare_valid;
    end
  end

  cee_gated_register #(.WIDTH(185)) u_update (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (compare_valid),
    .d      ({compare_kind, compare_index, compare_payload[163:20], ack_low, compare_length != 16'd0,
              compare_payload[3:0]}),
    .q      ({update_kind, update_index, update_request, update_slot_a, update_ack, update_tsval,
              update_tsecr, update_ack_low, update_data, update_flags})
  );

  // PHASE TABLE
  logic       pass_syn;
  logic       pass_open;
  logic       pass_fin;
  logic       flag_rst;
  logic       flag_syn;
  logic       flag_fin;
  logic [3:0] event_table [4];
  logic [3:0] reply_table;

  assign pass_syn  = update_flags[3] && match_syn;
  assign pass_open = update_flags[3] && match_open;
  assign pass_fin  = update_flags[3] && match_fin;
  assign flag_rst  = update_flags[2];
  assign flag_syn  = update_flags[1];
  assign flag_fin  = update_flags[0];

  always_comb begin
    // CLOSED
    next_phase[1:0] = PHASE_CLOSED;
    reply_table[0]  = pass_fin && flag_fin;
    event_table[0]  = reply_table[0] ? EVENT_LATE_FIN : EVENT_CLOSED_DROP;

    // SYN_SENT
    reply_table[1] = 1'b0;
    if (pass_syn && flag_rst) begin
      next_phase[3:2] = PHASE_CLOSED;
      event_table[1]  = EVENT_RESET;
    end else if (pass_syn && flag_syn) begin
      next_phase[3:2] = PHASE_OPEN;
      event_table[1]  = EVENT_OPENED;
      reply_table[1]  = 1'b1;
    end else begin
      next_phase[3:2] = PHASE_SYN_SENT;
      event_table[1]  = EVENT_CHECK_FAILED;
    end

    // OPEN
    reply_table[2]  = 1'b0;
    next_phase[5:4] = PHASE_OPEN;
    if (pass_open && flag_rst) begin
      next_phase[5:4] = PHASE_CLOSED;
      event_table[2]  = EVENT_RESET;
    end else if (pass_open && flag_fin) begin
      next_phase[5:4] = PHASE_FIN_SENT;
      event_table[2]  = EVENT_FIN_RECEIVED;
      reply_table[2]  = 1'b1;
    end else if (pass_open && update_data) begin
      event_table[2] = EVENT_DATA;
      reply_table[2] = 1'b1;
    end else if (pass_open) begin
      event_table[2] = EVENT_PURE_ACK;
    end else begin
      event_table[2] = EVENT_CHECK_FAILED;
    end

    // FIN_SENT
    reply_table[3] = 1'b0;
    if (pass_fin) begin
      next_phase[7:6] = PHASE_CLOSED;
      event_table[3]  = flag_rst ? EVENT_RESET : EVENT_CLOSED;
    end else begin
      next_phase[7:6] = PHASE_FIN_SENT;
      event_table[3]  = EVENT_CHECK_FAILED;
    end
  end

  // LATE DECISIONS
  // The phase arrives late in the cycle, after the SRAM and a 64:1 selection
  // in every bank. This cycle only takes the decisions from it: the reply
  // flags, which also tell the holding queue that the outcome is silent, and
  // the event code. Copies of the segment's bank register pick the bank for
  // each group of flags, and the flags are registered with the reply's fields
  // and laid over the quiet outcome in the next cycle.
  localparam int COPIES = 8;

  logic              update_segment;
  logic [3:0]        answered;            // a reply, for each phase read
  logic              answered_fin;        // a reply with FIN from OPEN
  logic [15:0]       outcome;             // event code for each phase read, phase 3 at the top
  logic [3:0]        bank_copy [COPIES];  // one-hot bank of the segment
  logic [3:0]        bank_reply;
  logic [3:0]        bank_syn;            // answered from SYN_SENT
  logic [3:0]        bank_other;          // answered from CLOSED or OPEN
  logic [3:0]        bank_fin;
  logic [15:0]       bank_event;          // event code for each bank's phase, bank 3 at the top
  logic [COPIES-1:0] reply;
  logic [2:0]        reply_syn;
  logic [1:0]        reply_other;
  logic              reply_fin;
  logic [3:0]        event_code;
  logic              silent;

  assign update_segment = update_valid && (update_kind == KIND_SEGMENT);
  assign answered       = {4{update_segment}} & reply_table;
  assign answered_fin   = answered[PHASE_OPEN] && flag_fin;

  for (genvar code = 0; code < 4; code++) begin : g_outcome
    assign outcome[4*code +: 4] = {4{update_segment}} & event_table[code];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_decision
    logic [3:0] read;                    // one-hot phase read in this bank

    assign read             = 4'b0001 << bank_phase[2*bank +: 2];
    assign bank_reply[bank] = |(read & answered);
    assign bank_syn[bank]   = read[PHASE_SYN_SENT] && answered[PHASE_SYN_SENT];
    assign bank_other[bank] = (read[PHASE_CLOSED] && answered[PHASE_CLOSED])
                              || (read[PHASE_OPEN] && answered[PHASE_OPEN]);
    assign bank_fin[bank]   = read[PHASE_OPEN] && answered_fin;
    assign bank_event[4*bank +: 4] = ({4{read[0]}} & outcome[3:0]) | ({4{read[1]}} & outcome[7:4])
                                     | ({4{read[2]}} & outcome[11:8]) | ({4{read[3]}} & outcome[15:12]);
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_bank_copy
    cee_gated_register #(.WIDTH(4)) u_bank (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (compare_valid),
      .d      (4'b0001 << compare_index[7:6]),
      .q      (bank_copy[copy])
    );

    assign reply[copy] = |(bank_copy[copy] & bank_reply);
  end

  assign reply_syn[0]   = |(bank_copy[0] & bank_syn);
  assign reply_syn[1]   = |(bank_copy[1] & bank_syn);
  assign reply_syn[2]   = |(bank_copy[2] & bank_syn);
  assign reply_other[0] = |(bank_copy[3] & bank_other);
  assign reply_other[1] = |(bank_copy[4] & bank_other);
  assign reply_fin      = |(bank_copy[5] & bank_fin);
  assign silent         = update_segment && !reply[7];

  always_comb begin
    event_code = '0;
    for (int bank = 0; bank < 4; bank++) begin
      event_code = event_code | ({4{bank_copy[5][bank]}} & bank_event[4*bank +: 4]);
    end
  end

  // HOLDING QUEUE
  logic        head_free;
  logic        head_report;
  logic        head_kind;
  logic [15:0] head_index;
  logic [31:0] head_count;
  logic [31:0] head_value;
  logic        head_stale;

  cee_tx_queue #(.QUEUE_DEPTH(QUEUE_DEPTH), .LANE_ENTRIES(LANE_ENTRIES)) u_queue (
    .clk            (clk),
    .rst_n            (reset_n),
    .scan_en        (scan_en),
    .allocate_send  (prehash),
    .send_index     (send_index),
    .send_count     (counter),
    .send_kind      (send_kind),
    .allocate_report(allocate_report),
    .report_timeouts(report_timeouts),
    .complete       (lane_done && !(update_segment || (update_valid && (update_kind == KIND_FRESH)))),
    .complete_digest(lane_digest),
    .address_write  (address_write),
    .count_write    (key_write || (register_write && address_counter)),
    .fresh_send     (token_fresh),
    .stale          (queue_stale),
    .hold_sends     (queue_hold),
    .reserve        (token_asks),
    .unreserved     (queue_unreserved),
    .popped         (queue_popped),
    .pop_reserved   (update_valid && (update_kind == KIND_RESERVED)),
    .silent_slot    (silent),
    .head_free      (head_free),
    .report_first   (report_first),
    .head_report    (head_report),
    .head_kind      (head_kind),
    .head_index     (head_index),
    .head_count     (head_count),
    .head_value     (head_value),
    .head_stale     (head_stale),
    .occupancy      (occupancy)
  );

  // REPLY BUILD
  // Every reply answers a passed check, so its seq, ISN plus the phase's
  // offset, is the acknowledgment received. The quiet outcome, that is the
  // answer, the supplied item or nothing, is built from registers, and the
  // late selects only place the reply's fields over it.
  logic         supply;                       // a supplied item if the outcome is silent
  logic         supply_report;
  logic         supply_kind;
  logic [15:0]  supply_index;
  logic [31:0]  supply_isn;
  logic [31:0]  supply_count;
  logic [6:0]   supply_timeouts;
  logic [79:0]  supply_tuple;
  logic [255:0] silent_out;
  logic [255:0] answer_out;
  logic [127:0] answer_data;
  logic [255:0] quiet_out;

  always_comb begin
    supply        = (update_kind == KIND_SEGMENT) ? head_free : 1'b1;
    supply_report = head_report;
    supply_kind   = head_kind;
    supply_index  = head_index;
    supply_isn    = head_value;
    supply_count  = head_count;
    supply_tuple  = head_stale ? tuple_previous : tuple_current;
    if (update_kind == KIND_FRESH) begin
      supply_report = 1'b0;
      supply_kind   = update_flags[0];
      supply_index  = update_index;
      supply_isn    = lane_digest;
      supply_count  = update_slot_a;
      supply_tuple  = {update_ack, update_tsval, update_tsecr[31:16]};
    end
    supply_timeouts = supply_report ? head_value[6:0] : 7'd0;

    if (supply) begin
      silent_out = {!supply_report, 1'b1, 1'b0, update_kind == KIND_SEGMENT, 4'd0,
                    supply_kind, supply_timeouts, supply_index,
                    supply_isn, 32'd0, supply_count, supply_tuple[47:16], 16'd0, 6'b000010,
                    supply_tuple[79:48], supply_tuple[15:0], 26'd0};
    end else begin
      silent_out = {3'b000, update_kind == KIND_SEGMENT, 252'd0};
    end
  end

  always_comb begin
    answer_data = {update_slot_a, update_ack, update_tsval, update_tsecr};
    if (!update_request[8]) begin
      if (update_kind == KIND_WHEEL) begin
        answer_data = {64'd0, wheel_read_data};
      end else if (update_kind == KIND_BITMAP) begin
        answer_data = access_word;
      end
    end
    answer_out = {4'b0010, 4'd0, update_request[7:0], update_index, update_request[8], 23'd0,
                  7'd0, update_kind == KIND_INVALID, 64'd0, answer_data};
  end

  always_comb begin
    case (update_kind)
      KIND_REGISTER, KIND_WHEEL, KIND_BITMAP, KIND_INVALID: quiet_out = answer_out;
      KIND_EMPTY:                                           quiet_out = '0;
      default:                                              quiet_out = silent_out;
    endcase
  end

  // Reply acknowledgments seq_in + 1, and the upper half of seq_in + length_in
  logic [31:0] ack_syn;
  logic [15:0] ack_high;
  logic [31:0] ack_other;

  cee_prefix_adder #(.WIDTH(32)) u_ack_syn (
    .a       (update_slot_a),
    .b       (32'd0),
    .carry_in(1'b1),
    .sum     (ack_syn)
  );

  cee_prefix_adder #(.WIDTH(16)) u_ack_high (
    .a       (update_slot_a[31:16]),
    .b       (16'd0),
    .carry_in(update_ack_low[16]),
    .sum     (ack_high)
  );

  assign ack_other = {ack_high, update_ack_low[15:0]};

  // OUTPUT REGISTER
  // The quiet outcome, the reply's fields and the decisions, registered near
  // the SRAM channels. Every field of a reply is the same for every phase;
  // the phase chooses only between the two acknowledgments and sets the flags.
  logic         output_valid;
  logic [255:0] output_quiet;
  logic [15:0]  output_index;
  logic [31:0]  output_ack;
  logic [31:0]  output_ack_syn;
  logic [31:0]  output_ack_other;
  logic [31:0]  output_tsecr;
  logic [31:0]  output_tsval;
  logic [15:0]  output_request;
  logic [COPIES-1:0] output_reply;
  logic [2:0]   output_reply_syn;
  logic [1:0]   output_reply_other;
  logic         output_reply_fin;
  logic [3:0]   output_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid  <= 1'b0;
      seg_out_valid <= 1'b0;
    end else begin
      output_valid  <= update_valid;
      seg_out_valid <= output_valid;
    end
  end

  cee_gated_register #(.WIDTH(256 + 192 + COPIES + 10)) u_output (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (update_valid),
    .d      ({quiet_out, update_index, update_ack, ack_syn, ack_other, update_tsecr, update_tsval,
              update_request, reply, reply_syn, reply_other, reply_fin, event_code}),
    .q      ({output_quiet, output_index, output_ack, output_ack_syn, output_ack_other, output_tsecr,
              output_tsval, output_request, output_reply, output_reply_syn, output_reply_other,
              output_reply_fin, output_event})
  );

  // REPLY OVERLAY
  // The reply's fields are placed over the quiet outcome, each half field
  // under its own flag. The quiet outcome is zero in the acknowledgment field
  // of every kind.
  logic [255:0] station_next;

  always_comb begin
    station_next          = output_quiet;
    station_next[251:248] = output_event;
    if (output_reply[0]) begin
      station_next[255:254] = 2'b10;
      station_next[247:224] = {8'd0, output_index};
    end
    if (output_reply[1]) begin
      station_next[223:208] = output_ack[31:16];
    end
    if (output_reply[2]) begin
      station_next[207:192] = output_ack[15:0];
    end
    station_next[191:176] = ({16{output_reply_syn[0]}} & output_ack_syn[31:16])
                            | ({16{output_reply_other[0]}} & output_ack_other[31:16]);
    station_next[175:160] = ({16{output_reply_syn[1]}} & output_ack_syn[15:0])
                            | ({16{output_reply_other[1]}} & output_ack_other[15:0]);
    if (output_reply[3]) begin
      station_next[159:144] = output_tsecr[31:16];
    end
    if (output_reply[4]) begin
      station_next[143:128] = output_tsecr[15:0];
    end
    if (output_reply[5]) begin
      station_next[127:112] = output_tsval[31:16];
    end
    if (output_reply[6]) begin
      station_next[111:96] = output_tsval[15:0];
    end
    if (output_reply[7]) begin
      station_next[95:74] = {16'd0, 6'b010000};
    end
    station_next[95:80] = station_next[95:80] | ({16{output_reply_syn[2]}} & output_request);
    station_next[77]    = station_next[77] | (output_reply_syn[2] && (output_request != 16'd0));
    station_next[74]    = station_next[74] | output_reply_fin;
  end

  // OUTPUT STATION
  // A second register at the side B pins takes the bus across the partition
  // in the cycle of the overlay.
  cee_gated_register #(.WIDTH(256)) u_station (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (output_valid),
    .d      (station_next),
    .q      (seg_out_data)
  );

endmodule
