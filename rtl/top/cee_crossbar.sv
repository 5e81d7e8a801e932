// Crossbar: hub, partition stations, slot owners, merge and egress FIFO.
module cee_crossbar #(
  parameter int EGRESS_DEPTH = 18
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_reset_n,
  input  logic             scan_en,
  input  logic             accept_cycle,

  // SLOT FROM THE CLASSIFIER (c2)
  input  logic             slot_marked,
  input  logic             slot_owned,
  input  logic [1:0]       slot_class,
  input  logic [1:0]       slot_partition,
  input  logic [255:0]     slot_data,

  // PARTITIONS
  output logic [3:0]       seg_in_valid,
  output logic [3:0][255:0] seg_in_data,
  input  logic [3:0]       seg_out_valid,
  input  logic [3:0][255:0] seg_out_data,
  input  logic [3:0]       seg_out_req,

  // TOP REGISTERS FOR THE TRANSMIT TUPLE
  input  logic [23:0]      merge_local_base,
  input  logic [5:0]       merge_lport_base,
  input  logic [31:0]      merge_remote_address,
  input  logic [15:0]      merge_remote_port,

  // TOP ANSWERS
  input  logic             head_write,
  input  logic [3:0]       head_target,
  input  logic [7:0]       head_tag,
  input  logic [15:0]      head_address,
  input  logic             head_status,
  input  logic [127:0]     head_data,
  input  logic             head_counter_read,
  output logic             answer_pop,

  // MERGE SLOT TO THE STATISTICS (c26)
  output logic             merge_part,
  output logic [1:0]       merge_partition,
  output logic [15:0]      merge_flags,
  output logic             merge_stray,
  output logic             merge_malformed,
  output logic             merge_top_config,
  input  logic [63:0]      counter_answer_data,  // c27

  // CREDIT RETURNS
  output logic             credit_return_hub,
  output logic             credit_return_merge,
  output logic             credit_return_read,

  // TRANSMIT PORT
  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [255:0]     tx_data
);

  localparam logic [1:0] CLASS_PARTITION = 2'd0;
  localparam logic [1:0] CLASS_STRAY     = 2'd1;
  localparam logic [1:0] CLASS_MALFORMED = 2'd2;
  localparam logic [1:0] CLASS_CONFIG    = 2'd3;
  localparam logic [1:0] TYPE_TOKEN      = 2'd2;

  // A slot is recorded at the hub in c3 and shifted once a slot, so stage 12 holds it in c26 and c27.
  localparam int OWNER_STAGES = 12;

  // Up to 255 unserved announcements and the 12 tokens between grant and merge fit a signed 10-bit count.
  localparam int COUNT_WIDTH = 10;

  typedef struct packed {
    logic       valid;
    logic       token;
    logic [1:0] slot_class;
    logic [1:0] partition;
  } owner_record_t;

  logic         hub_marked;
  logic         hub_owned;
  logic [1:0]   hub_class;
  logic [1:0]   hub_partition;
  logic [1:0]   hub_type;
  logic [253:0] hub_body;
  logic         hub_clk;

  logic signed [COUNT_WIDTH-1:0] request_count [4];
  logic [3:0]   pending;
  logic [1:0]   round_robin;
  logic         token_slot;
  logic         grant_valid;
  logic [1:0]   grant_partition;
  logic [3:0]   to_partition;
  logic [3:0]   request_in;
  logic [3:0]   supplied_return;
  logic [3:0]   empty_return;

  logic [3:0]          detour_in_valid;
  logic [3:0][255:0]   detour_in_data;
  logic [3:0]          edge_out_request;
  logic [3:0]          return_valid;
  logic [3:0][255:0]   return_data;

  owner_record_t hub_record;
  owner_record_t owner_stage [OWNER_STAGES];
  owner_record_t merge_record;
  logic [3:0]    merge_select;              // one-hot partition of the merge record

  logic         merge_slot;
  logic [255:0] merged;
  logic         merged_valid;
  logic         merge_egress;
  logic         counter_read;
  logic         counter_answer_pending;
  logic         merge_return;
  logic         merge_return_east;
  logic         read_return_east;
  logic [127:0] top_answer_data;
  logic [254:0] segment_word;
  logic [254:0] part_answer_word;
  logic [254:0] top_answer_word;
  logic [254:0] fifo_word;
  logic         fifo_write;
  logic         fifo_read;

  // HUB STATION (c3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_marked <= 1'b0;
      hub_owned <= 1'b0;
      hub_class <= CLASS_MALFORMED;
      hub_partition <= '0;
      hub_type <= TYPE_TOKEN;
    end else begin
      hub_marked <= slot_marked;
      hub_owned <= slot_owned;
      hub_class <= slot_class;
      hub_partition <= slot_partition;
      if (slot_marked) begin
        hub_type <= slot_owned ? slot_data[255:254] : TYPE_TOKEN;
      end
    end
  end

  cee_clock_gate u_hub_gate (
    .clk        (clk),
    .enable     (slot_owned && slot_class == CLASS_PARTITION),
    .test_enable(scan_en),
    .gated_clk  (hub_clk)
  );

  always_ff @(posedge hub_clk) begin
    hub_body <= slot_data[253:0];
  end

  // TOKEN STEERING
  for (genvar p = 0; p < 4; p++) begin : g_pending
    assign pending[p] = request_count[p] > 0;
  end

  assign token_slot = hub_marked && !hub_owned;

  always_comb begin
    grant_valid = 1'b0;
    grant_partition = round_robin;
    for (int k = 3; k >= 0; k--) begin
      if (pending[2'(round_robin + 2'(k))]) begin
        grant_valid = token_slot;
        grant_partition = 2'(round_robin + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
      credit_return_hub <= 1'b0;
    end else begin
      if (grant_valid) begin
        round_robin <= grant_partition + 2'd1;
      end
      credit_return_hub <= token_slot && !grant_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_route
    assign to_partition[p] = hub_marked
                          && ((hub_owned && hub_class == CLASS_PARTITION && hub_partition == 2'(p))
                           || (grant_valid && grant_partition == 2'(p)));
  end

  // REQUEST COUNTS
  // Tokens fall in the second cycle of a slot and merges in the first, so at most one decrement comes per cycle.
  // The count goes below zero when a silent slot serves the item of a token in flight, and the empty token's
  // return brings it back, so an announcement that arrives in between is still served.
  for (genvar p = 0; p < 4; p++) begin : g_count
    logic decrement;

    assign decrement = (grant_valid && grant_partition == 2'(p)) || supplied_return[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_count[p] <= '0;
      end else begin
        request_count[p] <= request_count[p] + COUNT_WIDTH'(request_in[p]) + COUNT_WIDTH'(empty_return[p])
                          - COUNT_WIDTH'(decrement);
      end
    end
  end

  // STATIONS TOWARD THE PARTITIONS (c4, c5)
  for (genvar p = 0; p < 4; p++) begin : g_inbound
    cee_station u_detour (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (to_partition[p]),
      .data_in ({hub_type, hub_body}),
      .valid   (detour_in_valid[p]),
      .data_out(detour_in_data[p])
    );

    cee_station u_edge (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (detour_in_valid[p]),
      .data_in (detour_in_data[p]),
      .valid   (seg_in_valid[p]),
      .data_out(seg_in_data[p])
    );
  end

  // STATIONS FROM THE PARTITIONS (c26)
  // Each partition registers its output twice, the second time at its side B
  // pins, so the hub needs one station a partition on this side.
  for (genvar p = 0; p < 4; p++) begin : g_outbound
    cee_station u_return (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (seg_out_valid[p]),
      .data_in (seg_out_data[p]),
      .valid   (return_valid[p]),
      .data_out(return_data[p])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_out_request <= '0;
      request_in <= '0;
    end else begin
      edge_out_request <= seg_out_req;
      request_in <= edge_out_request;
    end
  end

  // SLOT OWNERS
  always_comb begin
    hub_record.valid = hub_marked && (hub_owned || grant_valid);
    hub_record.token = !hub_owned;
    hub_record.slot_class = hub_owned ? hub_class : CLASS_PARTITION;
    hub_record.partition = hub_owned ? hub_partition : grant_partition;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < OWNER_STAGES; i++) begin
        owner_stage[i] <= '0;
      end
    end else if (!accept_cycle) begin
      owner_stage[0] <= hub_record;
      for (int i = 1; i < OWNER_STAGES; i++) begin
        owner_stage[i] <= owner_stage[i-1];
      end
    end
  end

  assign merge_record = owner_stage[OWNER_STAGES-1];

  // The merge record's partition is kept again in one-hot form for the 256-bit selection, so the record's own
  // registers drive only the slot's control.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_select <= 4'b0001;
    end else if (!accept_cycle) begin
      merge_select <= 4'b0001 << owner_stage[OWNER_STAGES-2].partition;
    end
  end

  // MERGE (c26)
  assign merge_slot = accept_cycle && merge_record.valid;
  assign merge_partition = merge_record.partition;
  assign merged_valid = |(merge_select & return_valid);

  always_comb begin
    merged = '0;
    for (int p = 0; p < 4; p++) begin
      merged = merged | ({256{merge_select[p]}} & return_data[p]);
    end
  end
  assign merge_flags = merged[255:240];

  assign merge_part = merge_slot && merge_record.slot_class == CLASS_PARTITION && merged_valid;
  assign merge_stray = merge_slot && merge_record.slot_class == CLASS_STRAY;
  assign merge_malformed = merge_slot && merge_record.slot_class == CLASS_MALFORMED;
  assign merge_top_config = merge_slot && merge_record.slot_class == CLASS_CONFIG;

  for (genvar p = 0; p < 4; p++) begin : g_supplied
    assign supplied_return[p] = merge_part && !merge_record.token && merged[254] && merge_record.partition == 2'(p);
    assign empty_return[p] = merge_slot && merge_record.token && !(merged_valid && merged[254])
                          && merge_record.partition == 2'(p);
  end

  // A counter read has its data one cycle after the merge, so its answer enters the FIFO then.
  assign counter_read = merge_top_config && head_counter_read;
  assign merge_egress = (merge_part && (merged[255] || merged[253])) || (merge_top_config && !head_counter_read);
  assign merge_return = merge_slot && !merge_egress && !counter_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_answer_pending <= 1'b0;
    end else begin
      counter_answer_pending <= counter_read;
    end
  end

  assign answer_pop = merge_top_config;

  // TRANSMIT DESCRIPTOR
  // A send carries the address values that its ISN was hashed with, and its
  // remote address comes in the field of the echoed timestamp, which a SYN
  // leaves zero. A reply takes the merge copy of the top's registers.
  logic        merged_send;
  logic [25:0] tuple_local;                 // local address, bits 31:6
  logic [5:0]  tuple_lport;                 // local port, bits 15:10
  logic [31:0] tuple_remote_address;
  logic [15:0] tuple_remote_port;
  logic [31:0] tuple_tsecr;

  assign merged_send = merged[255] && merged[254];

  always_comb begin
    if (merged_send) begin
      {tuple_local, tuple_lport, tuple_remote_port} = merged[73:26];
      tuple_remote_address = merged[127:96];
      tuple_tsecr          = 32'd0;
    end else begin
      tuple_local          = {merge_local_base, merge_record.partition};
      tuple_lport          = merge_lport_base;
      tuple_remote_port    = merge_remote_port;
      tuple_remote_address = merge_remote_address;
      tuple_tsecr          = merged[127:96];
    end
  end

  assign segment_word = {1'b0, tuple_local, merged[239:234], tuple_remote_address, tuple_lport, merged[233:224],
                         tuple_remote_port, merged[223:128], tuple_tsecr, merged[95:74], 8'd0};
  assign part_answer_word = {1'b1, merged[223], 1'b0, 2'b01, merge_record.partition, merged[247:224], 24'd0,
                             merged[199:192], 64'd0, merged[127:0]};
  assign top_answer_data = counter_answer_pending ? {64'd0, counter_answer_data} : head_data;
  assign top_answer_word = {1'b1, head_write, 1'b0, head_target, head_tag, head_address, 24'd0,
                            7'd0, head_status, 64'd0, top_answer_data};

  always_comb begin
    fifo_word = segment_word;
    if (merged[253]) begin
      fifo_word = part_answer_word;
    end
    if (counter_answer_pending || merge_top_config) begin
      fifo_word = top_answer_word;
    end
  end

  assign fifo_write = merge_egress || counter_answer_pending;

  // EGRESS FIFO AND TRANSMIT PORT
  cee_egress_fifo #(
    .DEPTH(EGRESS_DEPTH),
    .WIDTH(255)
  ) u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .handshake_reset_n(handshake_reset_n),
    .scan_en          (scan_en),
    .write            (fifo_write),
    .write_data       (fifo_word),
    .read             (fifo_read),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_data          (tx_data[254:0])
  );

  assign tx_data[255] = 1'b0;

  // CREDIT RETURN STATIONS
  // The east returns cross the die to the receive port through one station each. Neither makes a round trip longer than a FIFO read's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_return_east <= 1'b0;
      read_return_east <= 1'b0;
      credit_return_merge <= 1'b0;
      credit_return_read <= 1'b0;
    end else begin
      merge_return_east <= merge_return;
      read_return_east <= fifo_read;
      credit_return_merge <= merge_return_east;
      credit_return_read <= read_return_east;
    end
  end

endmodule
