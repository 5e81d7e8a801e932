`include "cee_reference.svh"

// PORTS
logic         clk;
logic         rst_n;
logic         rx_valid;
logic         rx_ready;
logic [255:0] rx_data;
logic         tx_valid;
logic         tx_ready;
logic [255:0] tx_data;

// RUN CONTROL
string  test_name;
real    period_ns;
longint cycle;
longint cycle_limit;
int     errors;
int     checks;
string  first_error;
bit     check_latency;      // tx_ready never falls, so every answer leaves at its latency
bit     full_rate;          // tx_ready never falls, so every accept cycle must be ready
bit     reset_applied;
bit     finishing;

// ENGINE ADDRESSES USED BY THE TESTS
localparam logic [31:0] LOCAL_BASE = 32'h0A01_0000;
localparam logic [15:0] LPORT_BASE = 16'h4400;
localparam logic [31:0] REMOTE_ADDRESS = 32'hC0A8_0A01;
localparam logic [15:0] REMOTE_PORT = 16'd8080;

// REFERENCE MODEL STATE
logic [31:0]  top_local_base;
logic [15:0]  top_lport_base;
logic [31:0]  top_remote_address;
logic [15:0]  top_remote_port;
logic [255:0] profile [64];
logic [63:0]  receive_statistics [256];
logic [63:0]  transmit_statistics [256];
logic [63:0]  current_key [4];
logic [63:0]  previous_key [4];
logic         select_bit [4];
logic [31:0]  part_local [4];
logic [15:0]  part_lport [4];
logic [31:0]  part_remote [4];
logic [15:0]  part_rport [4];
bit           former_valid [4];    // a send may still carry the tuple of the address registers before a write
logic [31:0]  former_local [4];
logic [15:0]  former_lport [4];
logic [31:0]  former_remote [4];
logic [15:0]  former_rport [4];
logic [23:0]  tick_period [4];
logic [63:0]  wheel [4][256];
logic [1:0]   phase [4][65536];
longint       counter_base [4];    // count of the next send after the last settle
longint       timeout_pending [4]; // timeouts decided by visits and not yet read back
bit           timeout_progress [4];

// RECEIVE QUEUE
localparam int GEN_NONE = 0;
localparam int GEN_RANDOM = 1;
localparam int GEN_ANSWERED = 2;
localparam int GEN_PURE_ACK = 3;
localparam int GEN_DATA = 4;

localparam int ACTION_NONE = 0;
localparam int ACTION_VISIT = 1;
longint action_cycle;              // admission cycle of the last descriptor with an action

typedef struct {
  logic [255:0] data;
  int           generator;
  int           pool_id;
  int           action;
  int           action_partition;
  logic [63:0]  action_mask;
  int           expect_event;   // bench self-check of the intended outcome, -1 for none
  bit           expect_reply;
  bit           after_reset;    // offered from the first cycle after a reset ends until it is taken
  bit           idle_slot;      // rx_valid stays low through one accept cycle
} rx_item_t;

rx_item_t rx_queue [$];
rx_item_t presented;
bit       presenting;
rx_item_t reset_access;
bit       reset_access_armed;
bit       offer_at_release;        // offer reset_access in the first cycle after the reset ends
int       reset_accesses_served;
logic [7:0] next_tag;

longint pool [8][$];
longint last_generated_key;
int     stray_percent;

// EXPECTED TRANSMIT
localparam int CHECK_EXACT = 0;
localparam int CHECK_TRANSMIT_STATISTIC = 1;
localparam int CHECK_COUNTER = 2;

typedef struct {
  logic [255:0] data;
  longint       admitted;
  int           latency;
  int           check;
  int           partition;
  bit           count_reply;
  bit           count_configuration;
  int           configuration_partition;
  logic [7:0]   statistic_address;
  bit           statistic_write;
  longint       low;
  longint       high;
  bit           is_reply;
} expected_t;

expected_t expected [$];

// EXPECTED SENDS
bit     send_wanted [longint];     // partition * 65536 + connection
logic [31:0] observed_counter [longint];
logic [255:0] observed_syn [longint];
longint counter_reads [$];         // values of counter reads answered while sends were pending
int     unexpected_syns;
int     send_kind_of [longint];
bit     send_optional [longint];
bit     racing [longint];
int     required_sends_pending;
int     sends_outstanding [4];
int     sends_seen [4];
bit     counter_used [longint];    // partition * 2^31 + counter
logic   send_select [4];
int     armed_slot [4][64];
int     highest_word_seen;
int     race_partition;
int     race_group;

// MEASUREMENT
bit     recording;
longint rx_segment_cycles [$];
longint tx_reply_cycles [$];
longint tx_send_cycles [$];
int     reply_latency_min;
int     reply_latency_max;
int     partition_latency_min [4];
int     partition_latency_max [4];
int     event_tally [12];
int     back_to_back;
longint last_admitted_key;
longint last_admitted_cycle;
int     lost_at_reset;
int     lost_after_reset;

// Loop bounds held in variables, so that Verilator keeps the model's loops as loops.
int     partition_count;
int     group_count;
int     words_per_group;
int     connections_per_word;
int     bank_count;
int     phase_count;
int     variant_count;
int     slot_count;
int     counter_count;
int     connection_count;
int     receive_event_count;
int     transmit_event_count;

// MONITOR STATE
bit     previous_rx_ready;
bit     previous_rst_n;
bit     epoch_ready_seen;
int     epoch_parity;
bit     idle_warned;
longint reset_start_cycle;
longint last_low_cycle;
bit     quiet_warned;

// ERRORS
function automatic void fail(string message);
  errors++;
  if (errors == 1) begin
    first_error = message;
  end
  if (errors <= 30) begin
    $display("ERROR cycle %0d: %s", cycle, message);
  end
endfunction

function automatic void expect_true(bit condition, string message);
  checks++;
  if (!condition) begin
    fail(message);
  end
endfunction

// TUPLES AND KEYS
function automatic logic [31:0] local_of(int partition, int connection);
  logic [1:0]  partition_field;
  logic [15:0] connection_field;
  partition_field = partition[1:0];
  connection_field = connection[15:0];
  return {LOCAL_BASE[31:8], partition_field, connection_field[15:10]};
endfunction

function automatic logic [15:0] lport_of(int connection);
  logic [15:0] connection_field;
  connection_field = connection[15:0];
  return {LPORT_BASE[15:10], connection_field[9:0]};
endfunction

function automatic logic [63:0] key_for(int partition, logic select);
  return (select == select_bit[partition]) ? current_key[partition] : previous_key[partition];
endfunction

function automatic logic [31:0] request_length(int connection);
  return {16'd0, profile[connection >> 10][15:0]};
endfunction

function automatic logic [31:0] isn_under(logic [63:0] key, int partition, int connection, logic [31:0] counter);
  return halfsiphash13(key, local_of(partition, connection), REMOTE_ADDRESS,
                       {lport_of(connection), REMOTE_PORT}, counter);
endfunction

function automatic logic [31:0] offset_of(logic [1:0] phase_code, logic [31:0] length);
  case (phase_code)
    PHASE_SYN_SENT: return 32'd1;
    PHASE_OPEN: return 32'd1 + length;
    default: return 32'd2 + length;
  endcase
endfunction

function automatic logic [255:0] segment_for(int partition, int connection, logic [31:0] seq, logic [31:0] ack,
                                             logic [31:0] tsval, logic [31:0] tsecr, logic [15:0] length,
                                             logic [5:0] flags);
  return segment_word(local_of(partition, connection), REMOTE_ADDRESS, lport_of(connection), REMOTE_PORT,
                      seq, ack, tsval, tsecr, length, flags, 8'($urandom));
endfunction

// Partitions 0 to 3 are the instances at the four corners.
function automatic string partition_name(int partition);
  case (partition)
    0: return "nw";
    1: return "ne";
    2: return "sw";
    default: return "se";
  endcase
endfunction

function automatic longint key_of(int partition, int connection);
  return longint'(partition) * 65536 + longint'(connection);
endfunction

// STATISTICS MODEL
function automatic void receive_count(int partition, int event_code);
  logic [7:0] address;
  address = statistics_address(partition, event_code);
  receive_statistics[address] = receive_statistics[address] + 64'd1;
  event_tally[event_code]++;
endfunction

function automatic void transmit_count(int partition, int event_code, longint amount);
  logic [7:0] address;
  address = statistics_address(partition, event_code);
  transmit_statistics[address] = transmit_statistics[address] + 64'(amount);
endfunction

// MODEL RESET
function automatic void reset_model();
  top_local_base = 0;
  top_lport_base = 0;
  top_remote_address = 0;
  top_remote_port = 0;
  for (int g = 0; g < group_count; g++) begin
    profile[g] = 0;
  end
  for (int a = 0; a < counter_count; a++) begin
    receive_statistics[a] = 0;
    transmit_statistics[a] = 0;
  end
  for (int p = 0; p < partition_count; p++) begin
    current_key[p] = 0;
    previous_key[p] = 0;
    select_bit[p] = 0;
    part_local[p] = 0;
    part_lport[p] = 0;
    part_remote[p] = 0;
    part_rport[p] = 0;
    former_valid[p] = 0;
    tick_period[p] = 0;
    counter_base[p] = 0;
    timeout_pending[p] = 0;
    timeout_progress[p] = 0;
    sends_outstanding[p] = 0;
    sends_seen[p] = 0;
    send_select[p] = 0;
    for (int s = 0; s < slot_count; s++) begin
      wheel[p][s] = 0;
    end
    for (int c = 0; c < connection_count; c++) begin
      phase[p][c] = PHASE_CLOSED;
    end
    for (int g = 0; g < group_count; g++) begin
      armed_slot[p][g] = -1;
    end
  end
  expected.delete();
  send_wanted.delete();
  send_kind_of.delete();
  send_optional.delete();
  racing.delete();
  counter_used.delete();
  required_sends_pending = 0;
  last_admitted_key = -1;
endfunction

// DESCRIPTOR TEXT
function automatic string describe(logic [255:0] word);
  if (word[255:254] == 2'd1) begin
    return $sformatf("answer write=%0d target=%0d tag=%02x address=%04x status=%0d data=%032x",
                     word[253], word[251:248], word[247:240], word[239:224], word[199:192], word[127:0]);
  end
  return $sformatf("segment kind=%0d local=%08x remote=%08x lport=%04x rport=%04x seq=%08x ack=%08x tsval=%08x tsecr=%08x length=%0d flags=%02x low=%02x",
                   word[255:254], word[253:222], word[221:190], word[189:174], word[173:158], word[157:126],
                   word[125:94], word[93:62], word[61:30], word[29:14], word[13:8], word[7:0]);
endfunction

function automatic string field_differences(logic [255:0] actual, logic [255:0] wanted);
  string text;
  text = "";
  if (actual[255:254] != wanted[255:254]) text = {text, $sformatf(" kind %0d/%0d", actual[255:254], wanted[255:254])};
  if (wanted[255:254] == 2'd1) begin
    if (actual[253] != wanted[253]) text = {text, " write"};
    if (actual[252] != wanted[252]) text = {text, " bit252"};
    if (actual[251:248] != wanted[251:248]) text = {text, $sformatf(" target %0d/%0d", actual[251:248], wanted[251:248])};
    if (actual[247:240] != wanted[247:240]) text = {text, $sformatf(" tag %02x/%02x", actual[247:240], wanted[247:240])};
    if (actual[239:224] != wanted[239:224]) text = {text, $sformatf(" address %04x/%04x", actual[239:224], wanted[239:224])};
    if (actual[223:200] != wanted[223:200]) text = {text, " zero field 223:200"};
    if (actual[199:192] != wanted[199:192]) text = {text, $sformatf(" status %0d/%0d", actual[199:192], wanted[199:192])};
    if (actual[191:128] != wanted[191:128]) text = {text, " zero field 191:128"};
    if (actual[127:0] != wanted[127:0]) text = {text, $sformatf(" data %032x/%032x", actual[127:0], wanted[127:0])};
  end else begin
    if (actual[253:222] != wanted[253:222]) text = {text, $sformatf(" local %08x/%08x", actual[253:222], wanted[253:222])};
    if (actual[221:190] != wanted[221:190]) text = {text, $sformatf(" remote %08x/%08x", actual[221:190], wanted[221:190])};
    if (actual[189:174] != wanted[189:174]) text = {text, $sformatf(" lport %04x/%04x", actual[189:174], wanted[189:174])};
    if (actual[173:158] != wanted[173:158]) text = {text, $sformatf(" rport %04x/%04x", actual[173:158], wanted[173:158])};
    if (actual[157:126] != wanted[157:126]) text = {text, $sformatf(" seq %08x/%08x", actual[157:126], wanted[157:126])};
    if (actual[125:94] != wanted[125:94]) text = {text, $sformatf(" ack %08x/%08x", actual[125:94], wanted[125:94])};
    if (actual[93:62] != wanted[93:62]) text = {text, $sformatf(" tsval %08x/%08x", actual[93:62], wanted[93:62])};
    if (actual[61:30] != wanted[61:30]) text = {text, $sformatf(" tsecr %08x/%08x", actual[61:30], wanted[61:30])};
    if (actual[29:14] != wanted[29:14]) text = {text, $sformatf(" length %0d/%0d", actual[29:14], wanted[29:14])};
    if (actual[13:8] != wanted[13:8]) text = {text, $sformatf(" flags %02x/%02x", actual[13:8], wanted[13:8])};
    if (actual[7:0] != wanted[7:0]) text = {text, $sformatf(" low %02x/%02x", actual[7:0], wanted[7:0])};
  end
  return text;
endfunction

// SEGMENT ADMISSION
function automatic int admit_segment(logic [255:0] word, output bit replied);
  logic [31:0] local_address;
  logic [31:0] remote_address;
  logic [15:0] lport;
  logic [15:0] rport;
  logic [31:0] seq_in;
  logic [31:0] ack_in;
  logic [31:0] tsval_in;
  logic [31:0] tsecr_in;
  logic [31:0] length_in;
  logic [5:0]  flags_in;
  logic [17:0] index;
  int          partition;
  int          connection;
  logic [31:0] length;
  logic [31:0] isn;
  logic [1:0]  phase_now;
  logic [1:0]  phase_next;
  bit          pass;
  bit          has_reply;
  logic [31:0] reply_seq;
  logic [31:0] reply_ack;
  logic [15:0] reply_length;
  logic [5:0]  reply_flags;
  int          event_code;
  expected_t   item;
  longint      key;

  local_address = word[253:222];
  remote_address = word[221:190];
  lport = word[189:174];
  rport = word[173:158];
  seq_in = word[157:126];
  ack_in = word[125:94];
  tsval_in = word[93:62];
  tsecr_in = word[61:30];
  length_in = {16'd0, word[29:14]};
  flags_in = word[13:8];
  replied = 0;

  // classifier
  if (local_address[31:8] != top_local_base[31:8] || lport[15:10] != top_lport_base[15:10] ||
      remote_address != top_remote_address || rport != top_remote_port) begin
    receive_count(0, EVENT_STRAY);
    return EVENT_STRAY;
  end
  index = {local_address[7:0], lport[9:0]};
  partition = int'(index[17:16]);
  connection = int'(index[15:0]);
  length = request_length(connection);

  // check and table
  isn = halfsiphash13(key_for(partition, tsecr_in[31]), local_address, remote_address, {lport, rport}, tsecr_in);
  phase_now = phase[partition][connection];
  pass = flags_in[4] && (ack_in == isn + offset_of(phase_now, length));
  has_reply = 0;
  reply_seq = 0;
  reply_ack = 0;
  reply_length = 0;
  reply_flags = 0;
  phase_next = phase_now;
  case (phase_now)
    PHASE_CLOSED: begin
      if (pass && flags_in[0]) begin
        has_reply = 1;
        reply_flags = FLAG_ACK;
        reply_seq = isn + 32'd2 + length;
        reply_ack = seq_in + length_in + 32'd1;
        event_code = EVENT_LATE_FIN;
      end else begin
        event_code = EVENT_CLOSED_DROP;
      end
    end
    PHASE_SYN_SENT: begin
      if (pass && flags_in[2]) begin
        phase_next = PHASE_CLOSED;
        event_code = EVENT_RESET;
      end else if (pass && flags_in[1]) begin
        has_reply = 1;
        reply_flags = (length != 0) ? (FLAG_ACK | FLAG_PSH) : FLAG_ACK;
        reply_seq = isn + 32'd1;
        reply_ack = seq_in + 32'd1;
        reply_length = length[15:0];
        phase_next = PHASE_OPEN;
        event_code = EVENT_OPENED;
      end else begin
        event_code = EVENT_CHECK_FAILED;
      end
    end
    PHASE_OPEN: begin
      if (pass && flags_in[2]) begin
        phase_next = PHASE_CLOSED;
        event_code = EVENT_RESET;
      end else if (pass && flags_in[0]) begin
        has_reply = 1;
        reply_flags = FLAG_FIN | FLAG_ACK;
        reply_seq = isn + 32'd1 + length;
        reply_ack = seq_in + length_in + 32'd1;
        phase_next = PHASE_FIN_SENT;
        event_code = EVENT_FIN_RECEIVED;
      end else if (pass && length_in != 0) begin
        has_reply = 1;
        reply_flags = FLAG_ACK;
        reply_seq = isn + 32'd1 + length;
        reply_ack = seq_in + length_in;
        event_code = EVENT_DATA;
      end else if (pass) begin
        event_code = EVENT_PURE_ACK;
      end else begin
        event_code = EVENT_CHECK_FAILED;
      end
    end
    default: begin
      if (pass && flags_in[2]) begin
        phase_next = PHASE_CLOSED;
        event_code = EVENT_RESET;
      end else if (pass) begin
        phase_next = PHASE_CLOSED;
        event_code = EVENT_CLOSED;
      end else begin
        event_code = EVENT_CHECK_FAILED;
      end
    end
  endcase
  phase[partition][connection] = phase_next;
  receive_count(partition, event_code);

  key = key_of(partition, connection);
  if (key == last_admitted_key && cycle - last_admitted_cycle == 2) begin
    back_to_back++;
  end
  last_admitted_key = key;
  last_admitted_cycle = cycle;

  if (has_reply) begin
    item = '{default: 0};
    item.data = segment_word(local_address, remote_address, lport, rport, reply_seq, reply_ack,
                             tsecr_in, tsval_in, reply_length, reply_flags, 8'd0);
    item.admitted = cycle;
    item.latency = REPLY_LATENCY;
    item.check = CHECK_EXACT;
    item.partition = partition;
    item.count_reply = 1;
    item.is_reply = 1;
    expected.push_back(item);
    replied = 1;
  end
  return event_code;
endfunction

// SCANNER VISITS IN THE MODEL
function automatic void expect_send(int partition, int connection, int kind, bit optional);
  longint key;
  key = key_of(partition, connection);
  if (send_wanted.exists(key)) begin
    fail($sformatf("bench: partition %0d connection %04x already has a send pending", partition, connection));
    return;
  end
  send_wanted[key] = 1;
  send_kind_of[key] = kind;
  send_optional[key] = optional;
  sends_outstanding[partition]++;
  if (!optional) begin
    required_sends_pending++;
  end
endfunction

function automatic void apply_visit(int partition, logic [63:0] mask);
  for (int g = 0; g < group_count; g++) begin
    if (mask[g]) begin
      for (int w = 0; w < words_per_group; w++) begin
        longint timeouts;
        timeouts = 0;
        for (int i = 0; i < connections_per_word; i++) begin
          int connection;
          connection = (g << 10) | (w << 6) | i;
          case (phase[partition][connection])
            PHASE_CLOSED: begin
              expect_send(partition, connection, EVENT_SYN, 0);
              phase[partition][connection] = PHASE_SYN_SENT;
            end
            PHASE_SYN_SENT: begin
              expect_send(partition, connection, EVENT_SYN_RESEND, racing.exists(key_of(partition, connection)));
            end
            default: begin
              timeouts++;
              phase[partition][connection] = PHASE_CLOSED;
            end
          endcase
        end
        timeout_pending[partition] += timeouts;
      end
    end
  end
  send_select[partition] = select_bit[partition];
endfunction

// CONFIGURATION ADMISSION
function automatic void admit_configuration(logic [255:0] word);
  bit           write;
  int           target;
  int           address;
  logic [127:0] data;
  logic [7:0]   status;
  logic [127:0] value;
  int           counted;
  int           partition;
  expected_t    item;

  write = word[253];
  target = int'(word[251:248]);
  address = int'(word[239:224]);
  data = word[127:0];
  status = 0;
  value = 0;
  counted = (target >= TARGET_PARTITION && target < TARGET_PARTITION + 4) ? target - TARGET_PARTITION : 0;

  item = '{default: 0};
  item.admitted = cycle;
  item.latency = REPLY_LATENCY;
  item.check = CHECK_EXACT;
  if (target == TARGET_TRANSMIT_STATISTICS) begin
    receive_count(counted, EVENT_CONFIGURATION);
  end else begin
    item.count_configuration = 1;
    item.configuration_partition = counted;
  end

  case (target)
    TARGET_TOP: begin
      case (address)
        0: begin
          if (write) top_local_base = data[31:0];
          value = {96'd0, top_local_base};
        end
        1: begin
          if (write) top_lport_base = data[15:0];
          value = {112'd0, top_lport_base};
        end
        2: begin
          if (write) top_remote_address = data[31:0];
          value = {96'd0, top_remote_address};
        end
        3: begin
          if (write) top_remote_port = data[15:0];
          value = {112'd0, top_remote_port};
        end
        default: status = 1;
      endcase
    end
    TARGET_PROFILE: begin
      if (address < 128) begin
        if (address[0]) begin
          if (write) profile[address >> 1][255:128] = data;
          value = profile[address >> 1][255:128];
        end else begin
          if (write) profile[address >> 1][127:0] = data;
          value = profile[address >> 1][127:0];
        end
      end else begin
        status = 1;
      end
    end
    TARGET_RECEIVE_STATISTICS: begin
      if (address < 256) begin
        if (write) begin
          receive_statistics[address] = data[63:0];
        end else begin
          item.latency = STATISTICS_READ_LATENCY;
        end
        value = {64'd0, receive_statistics[address]};
      end else begin
        status = 1;
      end
    end
    TARGET_TRANSMIT_STATISTICS: begin
      if (address < 256) begin
        item.check = CHECK_TRANSMIT_STATISTIC;
        item.statistic_address = address[7:0];
        item.statistic_write = write;
        if (!write) begin
          item.latency = STATISTICS_READ_LATENCY;
        end
      end else begin
        status = 1;
      end
    end
    4, 5, 6, 7: begin
      partition = target - TARGET_PARTITION;
      if (address == ADDRESS_KEY) begin
        if (write) begin
          previous_key[partition] = current_key[partition];
          current_key[partition] = data[63:0];
          select_bit[partition] = !select_bit[partition];
        end
      end else if (address == ADDRESS_LOCAL) begin
        if (write) begin
          part_local[partition] = data[31:0];
          part_lport[partition] = data[47:32];
        end
        value = {80'd0, part_lport[partition], part_local[partition]};
      end else if (address == ADDRESS_REMOTE) begin
        if (write) begin
          part_remote[partition] = data[31:0];
          part_rport[partition] = data[47:32];
        end
        value = {80'd0, part_rport[partition], part_remote[partition]};
      end else if (address == ADDRESS_TICK_PERIOD) begin
        if (write) tick_period[partition] = data[23:0];
        value = {104'd0, tick_period[partition]};
      end else if (address == ADDRESS_COUNTER) begin
        if (write) begin
          if (sends_outstanding[partition] != 0 || sends_seen[partition] != 0) begin
            fail("bench: counter written while sends are unsettled");
          end
          counter_base[partition] = longint'(data[30:0]);
        end
        if (!write && sends_outstanding[partition] != 0) begin
          item.check = CHECK_COUNTER;
          item.low = counter_base[partition] + sends_seen[partition];
          item.high = item.low + sends_outstanding[partition];
        end
        value = {96'd0, select_bit[partition], 31'(counter_base[partition] + sends_seen[partition])};
      end else if (address >= ADDRESS_WHEEL && address < ADDRESS_WHEEL + 256) begin
        if (write) wheel[partition][address & 255] = data[63:0];
        value = {64'd0, wheel[partition][address & 255]};
      end else if (address >= ADDRESS_BITMAP && address < ADDRESS_BITMAP + 1024) begin
        for (int i = 0; i < connections_per_word; i++) begin
          int connection;
          connection = ((address - ADDRESS_BITMAP) << 6) | i;
          if (write) phase[partition][connection] = data[2 * i +: 2];
          value[2 * i +: 2] = phase[partition][connection];
        end
      end else begin
        status = 1;
      end
    end
    default: status = 1;
  endcase

  item.data = answer_word(word, status, write ? data : value);
  expected.push_back(item);
endfunction

// ADMISSION
function automatic void admit(rx_item_t item);
  int event_code;
  bit replied;
  event_code = -1;
  replied = 0;
  case (item.data[255:254])
    2'd0: begin
      event_code = admit_segment(item.data, replied);
      if (recording) begin
        rx_segment_cycles.push_back(cycle);
      end
    end
    2'd1: admit_configuration(item.data);
    default: begin
      receive_count(0, EVENT_MALFORMED);
      event_code = EVENT_MALFORMED;
    end
  endcase
  if (item.expect_event >= 0 && event_code != item.expect_event) begin
    fail($sformatf("bench: descriptor meant for event %0d gave event %0d: %s", item.expect_event, event_code,
                   describe(item.data)));
  end
  if (item.expect_reply && !replied) begin
    fail($sformatf("bench: descriptor meant to be answered gave event %0d: %s", event_code, describe(item.data)));
  end
  if (item.action == ACTION_VISIT) begin
    apply_visit(item.action_partition, item.action_mask);
    action_cycle = cycle;
  end
endfunction

// GENERATED SEGMENTS
function automatic void pick_from_pool(int pool_id, bit prefer_last, output int partition, output int connection);
  longint key;
  if (prefer_last && last_generated_key >= 0 && ($urandom % 100) < 35) begin
    key = last_generated_key;
  end else begin
    key = pool[pool_id][$urandom % pool[pool_id].size()];
  end
  partition = int'(key / 65536);
  connection = int'(key % 65536);
endfunction

function automatic logic [255:0] stray_of(logic [255:0] word);
  int choice;
  int bit_index;
  choice = $urandom % 4;
  bit_index = $urandom % 32;
  case (choice)
    0: word[230 + bit_index % 24] = !word[230 + bit_index % 24];
    1: word[184 + bit_index % 6] = !word[184 + bit_index % 6];
    2: word[190 + bit_index] = !word[190 + bit_index];
    default: word[158 + bit_index % 16] = !word[158 + bit_index % 16];
  endcase
  return word;
endfunction

function automatic rx_item_t materialize(rx_item_t item);
  int          partition;
  int          connection;
  logic [1:0]  phase_now;
  logic [31:0] length;
  logic [31:0] counter;
  logic [31:0] isn;
  logic [31:0] ack;
  logic [5:0]  flags;
  logic [15:0] payload;
  int          roll;
  int          tries;

  if (item.generator == GEN_NONE) begin
    return item;
  end

  if (item.generator == GEN_RANDOM) begin
    roll = $urandom % 100;
    if (roll < stray_percent) begin
      pick_from_pool(item.pool_id, 0, partition, connection);
      item.data = stray_of(segment_for(partition, connection, $urandom, $urandom, $urandom, $urandom,
                                       16'($urandom), 6'($urandom)));
      item.expect_event = EVENT_STRAY;
      return item;
    end
    if (roll < stray_percent + 2) begin
      item.data = {2'($urandom % 2 + 2), 254'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom})};
      item.expect_event = EVENT_MALFORMED;
      return item;
    end
  end

  tries = 0;
  do begin
    pick_from_pool(item.pool_id, item.generator == GEN_RANDOM, partition, connection);
    phase_now = phase[partition][connection];
    tries++;
  end while (tries < 16 &&
             ((item.generator == GEN_ANSWERED && phase_now == PHASE_FIN_SENT) ||
              ((item.generator == GEN_PURE_ACK || item.generator == GEN_DATA) && phase_now != PHASE_OPEN)));
  last_generated_key = key_of(partition, connection);

  length = request_length(connection);
  counter = {select_bit[partition], 31'($urandom)};
  if (item.generator == GEN_RANDOM && ($urandom % 10) == 0) begin
    counter[31] = !counter[31];
  end
  isn = halfsiphash13(key_for(partition, counter[31]), local_of(partition, connection), REMOTE_ADDRESS,
                      {lport_of(connection), REMOTE_PORT}, counter);
  ack = isn + offset_of(phase_now, length);
  payload = 16'd0;
  roll = $urandom % 100;

  case (item.generator)
    GEN_PURE_ACK: begin
      flags = FLAG_ACK;
      item.expect_event = EVENT_PURE_ACK;
    end
    GEN_DATA: begin
      flags = FLAG_ACK | FLAG_PSH;
      payload = 16'(1 + $urandom % 1460);
      item.expect_event = EVENT_DATA;
    end
    GEN_ANSWERED: begin
      item.expect_reply = 1;
      case (phase_now)
        PHASE_SYN_SENT: flags = FLAG_SYN | FLAG_ACK;
        PHASE_OPEN: begin
          if (roll < 6) begin
            flags = FLAG_FIN | FLAG_ACK;
          end else begin
            flags = FLAG_ACK | FLAG_PSH;
            payload = 16'(1 + $urandom % 1460);
          end
        end
        default: flags = FLAG_FIN | FLAG_ACK;
      endcase
    end
    default: begin
      case (phase_now)
        PHASE_SYN_SENT: flags = roll < 55 ? (FLAG_SYN | FLAG_ACK) : roll < 70 ? (FLAG_RST | FLAG_ACK) :
                                roll < 80 ? FLAG_ACK : roll < 85 ? (FLAG_SYN | FLAG_RST | FLAG_ACK) : 6'($urandom);
        PHASE_OPEN: flags = roll < 40 ? (FLAG_ACK | FLAG_PSH) : roll < 55 ? FLAG_ACK :
                            roll < 72 ? (FLAG_FIN | FLAG_ACK) : roll < 80 ? (FLAG_RST | FLAG_ACK) :
                            roll < 85 ? (FLAG_FIN | FLAG_RST | FLAG_ACK) : 6'($urandom);
        PHASE_FIN_SENT: flags = roll < 55 ? FLAG_ACK : roll < 70 ? (FLAG_RST | FLAG_ACK) :
                                roll < 80 ? (FLAG_FIN | FLAG_ACK) : 6'($urandom);
        default: flags = roll < 50 ? (FLAG_FIN | FLAG_ACK) : roll < 60 ? (FLAG_RST | FLAG_FIN | FLAG_ACK) :
                         roll < 70 ? FLAG_ACK : 6'($urandom);
      endcase
      if (($urandom % 2) == 0) begin
        payload = ($urandom % 50 == 0) ? 16'hffff : 16'(1 + $urandom % 1500);
      end
      roll = $urandom % 100;
      if (roll < 8) begin
        ack = isn + offset_of(2'($urandom), length) + 32'(($urandom % 3) == 0);
      end else if (roll < 12) begin
        ack = $urandom;
      end else if (roll < 16) begin
        flags[4] = 0;
      end
    end
  endcase

  item.data = segment_word(local_of(partition, connection), REMOTE_ADDRESS, lport_of(connection), REMOTE_PORT,
                           $urandom, ack, $urandom, counter, payload, flags, 8'($urandom));
  return item;
endfunction

// TRANSMIT OBSERVATION
function automatic void observe_send(logic [255:0] word);
  logic [31:0] local_address;
  logic [15:0] lport;
  int          partition;
  int          connection;
  longint      key;
  longint      value;
  logic [31:0] tsval;
  logic [31:0] isn;
  int          kind;

  local_address = word[253:222];
  lport = word[189:174];
  tsval = word[93:62];
  partition = -1;
  for (int p = 0; p < partition_count; p++) begin
    if (local_address[31:6] == part_local[p][31:6] && lport[15:10] == part_lport[p][15:10] &&
        word[221:190] == part_remote[p] && word[173:158] == part_rport[p]) begin
      partition = p;
    end
  end
  for (int p = 0; p < partition_count; p++) begin
    if (partition < 0 && former_valid[p] && local_address[31:6] == former_local[p][31:6] &&
        lport[15:10] == former_lport[p][15:10] && word[221:190] == former_remote[p] &&
        word[173:158] == former_rport[p]) begin
      partition = p;
    end
  end
  if (partition < 0) begin
    fail($sformatf("SYN with a tuple of no partition: %s", describe(word)));
    return;
  end
  connection = int'({local_address[5:0], lport[9:0]});
  key = key_of(partition, connection);
  if (!send_wanted.exists(key)) begin
    unexpected_syns++;
    fail($sformatf("unexpected or repeated SYN for partition %0d connection %04x: %s", partition, connection,
                   describe(word)));
    return;
  end

  // counter
  value = longint'(tsval[30:0]);
  checks++;
  if (tsval[31] != send_select[partition]) begin
    fail($sformatf("SYN partition %0d connection %04x: tsval bit 31 is %0d, select bit is %0d", partition,
                   connection, tsval[31], send_select[partition]));
  end
  if (value < counter_base[partition] ||
      value >= counter_base[partition] + sends_seen[partition] + sends_outstanding[partition]) begin
    fail($sformatf("SYN partition %0d connection %04x: counter %0d outside %0d to %0d", partition, connection,
                   value, counter_base[partition],
                   counter_base[partition] + sends_seen[partition] + sends_outstanding[partition] - 1));
  end else if (counter_used.exists(longint'(partition) * 64'h8000_0000 + value)) begin
    fail($sformatf("SYN partition %0d connection %04x: counter %0d given twice", partition, connection, value));
  end
  counter_used[longint'(partition) * 64'h8000_0000 + value] = 1;

  // fields
  isn = halfsiphash13(key_for(partition, tsval[31]), local_address, word[221:190], {lport, word[173:158]}, tsval);
  if (word[157:126] != isn || word[125:94] != 0 || word[61:30] != 0 || word[29:14] != 0 || word[7:0] != 0 ||
      word[255:254] != 0) begin
    fail($sformatf("SYN partition %0d connection %04x fields differ: seq %08x (ISN %08x), %s", partition,
                   connection, word[157:126], isn, describe(word)));
  end

  kind = send_kind_of[key];
  observed_counter[key] = tsval;
  observed_syn[key] = word;
  transmit_count(partition, kind, 1);
  if (!send_optional[key]) begin
    required_sends_pending--;
  end
  sends_outstanding[partition]--;
  sends_seen[partition]++;
  send_wanted.delete(key);
  send_kind_of.delete(key);
  send_optional.delete(key);

  if (partition == race_partition && (connection >> 10) == race_group && ((connection >> 6) & 15) > highest_word_seen) begin
    highest_word_seen = (connection >> 6) & 15;
  end

  // disarm the slot once its visit shows
  if (armed_slot[partition][connection >> 10] >= 0) begin
    int slot;
    rx_item_t clear_slot;
    slot = armed_slot[partition][connection >> 10];
    for (int g = 0; g < group_count; g++) begin
      if (armed_slot[partition][g] == slot) begin
        armed_slot[partition][g] = -1;
      end
    end
    clear_slot = '{default: 0};
    clear_slot.expect_event = -1;
    clear_slot.data = config_word(1, TARGET_PARTITION + partition, 8'hd0, 16'(ADDRESS_WHEEL + slot), 128'd0);
    rx_queue.push_front(clear_slot);
  end
endfunction

function automatic void observe_ordered(logic [255:0] word);
  expected_t   item;
  logic [255:0] wanted;
  longint      latency;
  logic [7:0]  address;
  longint      value;
  int          partition;

  if (expected.size() == 0) begin
    fail($sformatf("unexpected descriptor: %s", describe(word)));
    return;
  end
  item = expected.pop_front();
  latency = cycle - item.admitted;
  wanted = item.data;
  checks++;

  case (item.check)
    CHECK_TRANSMIT_STATISTIC: begin
      address = item.statistic_address;
      partition = int'(address[7:6]);
      if (item.statistic_write) begin
        transmit_statistics[address] = wanted[63:0];
      end else if (address[5:0] == 6'(EVENT_TIMEOUT)) begin
        value = longint'(word[63:0]);
        if (value < longint'(transmit_statistics[address]) ||
            value > longint'(transmit_statistics[address]) + timeout_pending[partition]) begin
          fail($sformatf("timeout counter of partition %0d read %0d, expected %0d to %0d", partition, value,
                         transmit_statistics[address], longint'(transmit_statistics[address]) + timeout_pending[partition]));
        end else begin
          if (value > longint'(transmit_statistics[address])) begin
            timeout_progress[partition] = 1;
          end
          timeout_pending[partition] -= value - longint'(transmit_statistics[address]);
          transmit_statistics[address] = word[63:0];
        end
        wanted[127:0] = {64'd0, transmit_statistics[address]};
      end else begin
        wanted[127:0] = {64'd0, transmit_statistics[address]};
      end
    end
    CHECK_COUNTER: begin
      value = longint'(word[30:0]);
      if (value < item.low || value > item.high) begin
        fail($sformatf("counter read %0d, expected %0d to %0d", value, item.low, item.high));
      end
      counter_reads.push_back(value);
      wanted[30:0] = word[30:0];
    end
    default: ;
  endcase

  if (word != wanted) begin
    fail($sformatf("%s differs:%s", item.is_reply ? "reply" : "answer", field_differences(word, wanted)));
    $display("  got    %s", describe(word));
    $display("  wanted %s", describe(wanted));
  end

  if (check_latency && latency != item.latency) begin
    fail($sformatf("%s left %0d cycles after admission, expected %0d: %s", item.is_reply ? "reply" : "answer",
                   latency, item.latency, describe(word)));
  end
  if (item.is_reply) begin
    if (latency < reply_latency_min) reply_latency_min = int'(latency);
    if (latency > reply_latency_max) reply_latency_max = int'(latency);
    if (latency < partition_latency_min[item.partition]) partition_latency_min[item.partition] = int'(latency);
    if (latency > partition_latency_max[item.partition]) partition_latency_max[item.partition] = int'(latency);
  end

  if (item.count_reply) begin
    transmit_count(item.partition, EVENT_REPLY, 1);
  end
  if (item.count_configuration) begin
    transmit_count(item.configuration_partition, EVENT_TX_CONFIGURATION, 1);
  end
  if (recording) begin
    if (item.is_reply) begin
      tx_reply_cycles.push_back(cycle);
    end
  end
endfunction

function automatic void observe_transmit(logic [255:0] word);
  if (word[255:254] == 2'd0 && word[13:8] == FLAG_SYN) begin
    observe_send(word);
    if (recording) begin
      tx_send_cycles.push_back(cycle);
    end
  end else begin
    observe_ordered(word);
  end
endfunction

function automatic bit nothing_outstanding();
  return expected.size() == 0 && send_wanted.num() == 0;
endfunction

// MONITOR
// rst_n is registered at the pin, so the cycle after the first low sample still belongs to the traffic before reset.
function automatic void monitor_edge();
  bit first_cycle;
  bit quiet;
  bit initialized;
  bit released;

  released = rst_n && !previous_rst_n;
  first_cycle = !previous_rst_n && reset_start_cycle == cycle - 1;
  quiet = reset_applied && !epoch_ready_seen && !first_cycle;
  initialized = quiet && rx_ready && previous_rst_n;

  // transmit
  if (reset_applied && quiet && tx_valid) begin
    if (!quiet_warned) begin
      quiet_warned = 1;
      fail("tx_valid is high from the second cycle after rst_n was sampled low, before initialization ended");
    end
  end else if (reset_applied) begin
    if (tx_valid && tx_ready) begin
      observe_transmit(tx_data);
    end else if (tx_valid && nothing_outstanding() && !idle_warned) begin
      idle_warned = 1;
      fail("tx_valid is high with no reply, answer or send outstanding");
    end
  end

  // first cycle after a reset
  if (released && offer_at_release) begin
    expect_true(rx_valid, "bench: no access was offered in the first cycle after the reset ended");
  end

  // receive
  if (reset_applied && rx_valid && rx_ready) begin
    if (!rst_n) begin
      lost_at_reset++;
    end else if (first_cycle) begin
      lost_after_reset++;
    end else if (!quiet || initialized) begin
      if (presented.after_reset && initialized) begin
        reset_accesses_served++;
      end
      admit(presented);
    end
    presenting = 0;
  end else if (reset_applied && rx_ready && presenting && presented.idle_slot) begin
    presenting = 0;
  end

  // receive ready rules
  if (reset_applied) begin
    if (rx_ready && previous_rx_ready) begin
      fail("rx_ready is high in two consecutive cycles");
    end
    if (rx_ready && quiet) begin
      if (!previous_rst_n) begin
        fail("rx_ready is high from the second cycle after rst_n was sampled low while rst_n is still low");
      end else if (cycle - last_low_cycle != READY_AFTER_RESET) begin
        fail($sformatf("rx_ready rose %0d cycles after the last edge that sampled rst_n low, the interface gives %0d",
                       cycle - last_low_cycle - 1, READY_AFTER_RESET - 1));
      end
      checks++;
      epoch_ready_seen = 1;
      epoch_parity = int'(cycle % 2);
    end else if (rx_ready && !first_cycle && int'(cycle % 2) != epoch_parity) begin
      fail("rx_ready moved off its slot phase");
    end
    if (full_rate && epoch_ready_seen && !quiet && previous_rst_n && rst_n && int'(cycle % 2) == epoch_parity && !rx_ready) begin
      fail("rx_ready is low in an accept cycle while tx_ready has stayed high");
    end
  end
  previous_rx_ready = rx_ready;

  // reset
  if (!previous_rst_n) begin
    reset_applied = 1;
    reset_model();
    rx_queue.delete();
    presenting = 0;
    epoch_ready_seen = 0;
    idle_warned = 0;
    quiet_warned = 0;
    if (reset_access_armed) begin
      rx_queue.push_back(reset_access);
    end
  end
  if (!rst_n) begin
    if (previous_rst_n) begin
      reset_start_cycle = cycle;
    end
    last_low_cycle = cycle;
  end
  previous_rst_n = rst_n;

  // next receive descriptor
  if (!presenting && rx_queue.size() != 0) begin
    presented = materialize(rx_queue.pop_front());
    presenting = 1;
  end

  // At the last edge that samples rst_n low, so that the access is offered in the first cycle after the reset.
  if (offer_at_release && !rst_n) begin
    rx_queue.delete();
    presented = reset_access;
    presenting = 1;
  end
  if (released) begin
    offer_at_release = 0;
  end
endfunction

always @(posedge clk) begin
  cycle = cycle + 1;
  monitor_edge();
  rx_valid <= presenting && !presented.idle_slot;
  rx_data <= (presenting && !presented.idle_slot) ? presented.data : 256'd0;
  if (cycle > cycle_limit && !finishing) begin
    finishing = 1;
    $display("ERROR cycle %0d: watchdog after %0d cycles", cycle, cycle_limit);
    $display("BENCH FAIL watchdog");
    $finish;
  end
end

// CLOCK
initial begin
  clk = 0;
  if (!$value$plusargs("period_ns=%f", period_ns)) begin
    period_ns = 0.84;
  end
  forever begin
    #(period_ns / 2.0);
    clk = !clk;
  end
end

// TEST HELPERS
function automatic rx_item_t plain_item(logic [255:0] data);
  rx_item_t item;
  item = '{default: 0};
  item.data = data;
  item.expect_event = -1;
  return item;
endfunction

task automatic push(logic [255:0] data);
  rx_queue.push_back(plain_item(data));
endtask

task automatic push_expecting(logic [255:0] data, int event_code);
  rx_item_t item;
  item = plain_item(data);
  item.expect_event = event_code;
  rx_queue.push_back(item);
endtask

task automatic push_idle_slot();
  rx_item_t item;
  item = plain_item(256'd0);
  item.idle_slot = 1;
  rx_queue.push_back(item);
endtask

task automatic push_generated(int generator, int pool_id);
  rx_item_t item;
  item = plain_item(256'd0);
  item.generator = generator;
  item.pool_id = pool_id;
  rx_queue.push_back(item);
endtask

task automatic wait_cycles(int count);
  repeat (count) @(negedge clk);
endtask

function automatic logic [7:0] take_tag();
  next_tag = next_tag + 8'd1;
  return next_tag;
endfunction

task automatic write_config(int target, int address, logic [127:0] data);
  push(config_word(1, target, take_tag(), 16'(address), data));
endtask

task automatic read_config(int target, int address);
  push(config_word(0, target, take_tag(), 16'(address), 128'd0));
endtask

task automatic write_partition(int partition, int address, logic [127:0] data);
  write_config(TARGET_PARTITION + partition, address, data);
endtask

task automatic read_partition(int partition, int address);
  read_config(TARGET_PARTITION + partition, address);
endtask

function automatic bit receive_idle();
  return rx_queue.size() == 0 && !presenting;
endfunction

task automatic abort(string message);
  fail(message);
  finishing = 1;
  $display("BENCH FAIL %s", message);
  $finish;
endtask

task automatic wait_drained(int limit);
  longint start;
  start = cycle;
  while (!receive_idle()) begin
    if (cycle - start > limit) abort($sformatf("receive port took nothing for %0d cycles", limit));
    @(negedge clk);
  end
endtask

task automatic wait_quiet(int limit);
  longint start;
  start = cycle;
  while (!(receive_idle() && expected.size() == 0)) begin
    if (cycle - start > limit) begin
      if (expected.size() != 0) begin
        $display("  oldest missing: %s", describe(expected[0].data));
      end
      abort($sformatf("%0d replies or answers missing after %0d cycles", expected.size(), limit));
    end
    @(negedge clk);
  end
endtask

task automatic keep_queue_filled(int generator, int pool_id, int depth);
  while (rx_queue.size() < depth) begin
    push_generated(generator, pool_id);
  end
endtask

function automatic logic [127:0] phase_word(logic [1:0] fill);
  logic [127:0] word;
  for (int i = 0; i < connections_per_word; i++) begin
    word[2 * i +: 2] = fill;
  end
  return word;
endfunction

task automatic write_word(int partition, int word_address, logic [127:0] data);
  write_partition(partition, ADDRESS_BITMAP + word_address, data);
endtask

task automatic fill_group(int partition, int group, logic [1:0] fill);
  for (int w = 0; w < words_per_group; w++) begin
    write_word(partition, group * 16 + w, phase_word(fill));
  end
endtask

task automatic read_group(int partition, int group);
  for (int w = 0; w < words_per_group; w++) begin
    read_partition(partition, ADDRESS_BITMAP + group * 16 + w);
  end
endtask

task automatic arm(int partition, int slot, logic [63:0] mask);
  rx_item_t item;
  item = plain_item(config_word(1, TARGET_PARTITION + partition, take_tag(), 16'(ADDRESS_WHEEL + slot), {64'd0, mask}));
  item.action = ACTION_VISIT;
  item.action_partition = partition;
  item.action_mask = mask;
  rx_queue.push_back(item);
  for (int g = 0; g < group_count; g++) begin
    if (mask[g]) armed_slot[partition][g] = slot;
  end
endtask

task automatic disarm(int partition, int slot);
  write_partition(partition, ADDRESS_WHEEL + slot, 128'd0);
  for (int g = 0; g < group_count; g++) begin
    if (armed_slot[partition][g] == slot) armed_slot[partition][g] = -1;
  end
endtask

task automatic read_timeouts(int partition);
  read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(partition, EVENT_TIMEOUT)));
endtask

task automatic wait_timeouts(int partition, int limit);
  longint start;
  start = cycle;
  while (timeout_pending[partition] != 0) begin
    if (cycle - start > limit) begin
      abort($sformatf("partition %0d: %0d timeouts never reached the counter", partition, timeout_pending[partition]));
    end
    read_timeouts(partition);
    wait_quiet(2000);
    wait_cycles(8);
  end
endtask

// Optional sends are resends of connections whose SYN-ACK raced the visit.
task automatic resolve_races();
  longint keys [$];
  foreach (racing[key]) begin
    keys.push_back(key);
  end
  foreach (keys[i]) begin
    longint key;
    int partition;
    int connection;
    key = keys[i];
    partition = int'(key / 65536);
    connection = int'(key % 65536);
    if (send_wanted.exists(key)) begin
      send_wanted.delete(key);
      send_kind_of.delete(key);
      send_optional.delete(key);
      sends_outstanding[partition]--;
      if (phase[partition][connection] == PHASE_OPEN) begin
        phase[partition][connection] = PHASE_CLOSED;
        timeout_pending[partition]++;
      end
    end
    racing.delete(key);
  end
endtask

task automatic close_counters();
  for (int p = 0; p < partition_count; p++) begin
    if (sends_outstanding[p] != 0) begin
      fail($sformatf("partition %0d: %0d sends never left", p, sends_outstanding[p]));
    end
    for (longint v = counter_base[p]; v < counter_base[p] + sends_seen[p]; v++) begin
      if (!counter_used.exists(longint'(p) * 64'h8000_0000 + v)) begin
        fail($sformatf("partition %0d: counter value %0d was taken by no send", p, v));
      end
    end
    checks++;
    counter_base[p] = counter_base[p] + sends_seen[p];
    sends_seen[p] = 0;
  end
  counter_used.delete();
endtask

task automatic settle(int limit);
  longint start;
  start = cycle;
  while (!(receive_idle() && expected.size() == 0 && required_sends_pending == 0)) begin
    if (cycle - start > limit) begin
      int shown;
      shown = 0;
      foreach (send_wanted[key]) begin
        if (shown < 4 && !send_optional[key]) begin
          $display("  missing SYN: partition %0d connection %04x", key / 65536, key % 65536);
          shown++;
        end
      end
      if (expected.size() != 0) begin
        $display("  oldest missing: %s", describe(expected[0].data));
      end
      abort($sformatf("not settled after %0d cycles: %0d replies or answers and %0d sends missing", limit,
                      expected.size(), required_sends_pending));
    end
    @(negedge clk);
  end
  if (racing.num() != 0) begin
    wait_cycles(400);
    resolve_races();
  end
  for (int p = 0; p < partition_count; p++) begin
    wait_timeouts(p, limit);
  end
  close_counters();
endtask

// CONFIGURATION OF THE ENGINE
function automatic logic [15:0] length_of_group(int group);
  case (group % 8)
    0: return 16'd0;
    1: return 16'd1;
    2: return 16'd536;
    3: return 16'd1460;
    4: return 16'd100;
    5: return 16'hffff;
    6: return 16'd7;
    default: return 16'd2000;
  endcase
endfunction

task automatic configure_engine();
  write_config(TARGET_TOP, 0, {96'd0, LOCAL_BASE});
  write_config(TARGET_TOP, 1, {112'd0, LPORT_BASE});
  write_config(TARGET_TOP, 2, {96'd0, REMOTE_ADDRESS});
  write_config(TARGET_TOP, 3, {112'd0, REMOTE_PORT});
  for (int p = 0; p < partition_count; p++) begin
    write_partition(p, ADDRESS_LOCAL, {80'd0, LPORT_BASE, local_of(p, 0)});
    write_partition(p, ADDRESS_REMOTE, {80'd0, REMOTE_PORT, REMOTE_ADDRESS});
    write_partition(p, ADDRESS_KEY, {64'd0, $urandom, $urandom});
  end
  for (int g = 0; g < group_count; g++) begin
    write_config(TARGET_PROFILE, 2 * g, {$urandom, $urandom, $urandom, 16'($urandom), length_of_group(g)});
  end
  wait_quiet(4000);
endtask

task automatic wait_ready(int limit);
  longint start;
  start = cycle;
  while (!epoch_ready_seen) begin
    if (cycle - start > limit) abort($sformatf("rx_ready never rose within %0d cycles of reset", limit));
    @(negedge clk);
  end
endtask

task automatic start_run();
  rst_n = 0;
  wait_cycles(8);
  rst_n = 1;
  wait_ready(20000);
  configure_engine();
endtask

task automatic set_ticks(int period);
  for (int p = 0; p < partition_count; p++) begin
    write_partition(p, ADDRESS_TICK_PERIOD, 128'(period));
  end
endtask

task automatic read_all_statistics();
  for (int p = 0; p < partition_count; p++) begin
    for (int e = 0; e < receive_event_count; e++) begin
      read_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address(p, e)));
    end
    for (int e = 0; e < transmit_event_count; e++) begin
      read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(p, e)));
    end
    read_partition(p, ADDRESS_COUNTER);
  end
endtask

task automatic read_pool_words();
  bit     seen [longint];
  int     count;
  count = 0;
  for (int id = 0; id < 8; id++) begin
    foreach (pool[id][i]) begin
      longint word_key;
      word_key = pool[id][i] / 64;
      if (!seen.exists(word_key) && count < 128) begin
        seen[word_key] = 1;
        count++;
        read_partition(int'(pool[id][i] / 65536), ADDRESS_BITMAP + int'((pool[id][i] % 65536) >> 6));
      end
    end
  end
endtask

// A run may name several tests, which then follow one another, each from its own reset.
string  run_tests [$];
int     run_position;
int     checks_before;
int     errors_before;

task automatic finish_run(bit passed_own_checks, string reason);
  bit judged;
  settle(40000);
  read_pool_words();
  read_all_statistics();
  settle(40000);
  wait_cycles(64);
  judged = 0;
  if (run_tests.size() > 1) begin
    if (errors == errors_before && checks - checks_before < 20) begin
      fail($sformatf("too few checks in %s", run_tests[run_position]));
    end
    if (!passed_own_checks) begin
      fail(reason);
    end
    $display("test %s: checks %0d, errors %0d, back-to-back pairs %0d, cycles %0d", run_tests[run_position],
             checks - checks_before, errors - errors_before, back_to_back, cycle);
    if (run_position + 1 < run_tests.size()) begin
      start_next_test();
      return;
    end
    judged = 1;
  end
  finishing = 1;
  $display("checks %0d, errors %0d, back-to-back pairs %0d, cycles %0d", checks, errors, back_to_back, cycle);
  if (!judged && errors == 0 && checks < 20) begin
    fail("too few checks");
  end
  if (!judged && !passed_own_checks) begin
    fail(reason);
  end
  if (errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
  end
  $finish;
endtask

// MEASUREMENT HELPERS
function automatic real mpps(longint count, longint window);
  if (window <= 0) return 0.0;
  return 1000.0 * real'(count) / (real'(window) * period_ns);
endfunction

// At 840 ps one descriptor per slot is 595.24 Mpps, taken as 595.2 to one decimal.
function automatic bit reaches_slot_rate(longint count, longint window);
  return count * 2 >= window;
endfunction

function automatic longint count_between(ref longint cycles [$], longint first, longint last);
  longint count;
  count = 0;
  foreach (cycles[i]) begin
    if (cycles[i] >= first && cycles[i] <= last) count++;
  end
  return count;
endfunction

// Empty slots between the first and last transfer, printed for diagnosis.
function automatic void report_gaps(string name, longint cycles [$]);
  longint sorted [$];
  int shown;
  sorted = cycles;
  sorted.sort();
  shown = 0;
  for (int i = 1; i < sorted.size(); i++) begin
    if (sorted[i] - sorted[i - 1] > 2 && shown < 8) begin
      $display("%s: %0d empty slots after transfer %0d of %0d (cycle %0d)", name, (sorted[i] - sorted[i - 1]) / 2 - 1,
               i, sorted.size(), sorted[i - 1]);
      shown++;
    end
  end
endfunction

// HALFSIPHASH VECTORS
logic [223:0] vectors [0:255];

task automatic check_hash_vectors();
  int count;
  for (int i = 0; i < slot_count; i++) begin
    vectors[i] = '1;
  end
  $readmemh("tb/vectors/halfsiphash.hex", vectors);
  count = 0;
  for (int i = 0; i < slot_count; i++) begin
    if (vectors[i] !== '1) begin
      logic [31:0] digest;
      digest = halfsiphash13(vectors[i][223:160], vectors[i][159:128], vectors[i][127:96], vectors[i][95:64],
                             vectors[i][63:32]);
      count++;
      checks++;
      if (digest != vectors[i][31:0]) begin
        fail($sformatf("bench HalfSipHash-1-3 gives %08x for vector %0d, the file has %08x", digest, i,
                       vectors[i][31:0]));
      end
    end
  end
  if (count < 8) begin
    abort($sformatf("tb/vectors/halfsiphash.hex is missing or holds only %0d vectors", count));
  end
endtask
