// RANDOM CONFIGURATION TRAFFIC
task automatic push_random_config(int pool_id, bit undefined_memories);
  int     partition;
  int     connection;
  longint key;
  int     address;
  int     choice;
  int     undefined_choice;

  choice = $urandom % 12;
  undefined_choice = $urandom % (undefined_memories ? 6 : 4);
  key = pool[pool_id][$urandom % pool[pool_id].size()];
  partition = int'(key / 65536);
  connection = int'(key % 65536);
  case (choice)
    0: read_config(TARGET_TOP, $urandom % 4);
    1: read_config(TARGET_PROFILE, $urandom % 128);
    2: read_config(TARGET_RECEIVE_STATISTICS, $urandom % 256);
    3: read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address($urandom % 4, $urandom % 5)));
    4: read_partition($urandom % 4, ($urandom % 5));
    5: read_partition($urandom % 4, ADDRESS_WHEEL + $urandom % 256);
    6: read_partition(partition, ADDRESS_BITMAP + (connection >> 6));
    7: write_word(partition, connection >> 6, {$urandom, $urandom, $urandom, $urandom});
    8: begin
      if ($urandom % 2) begin
        write_config(TARGET_PROFILE, 2 * ($urandom % 64) + 1, {$urandom, $urandom, $urandom, $urandom});
      end else begin
        write_config(TARGET_PROFILE, 2 * ($urandom % 64), {$urandom, $urandom, $urandom, 16'($urandom), length_of_group($urandom % 8)});
      end
    end
    9: write_config(TARGET_RECEIVE_STATISTICS, $urandom % 256, {$urandom, $urandom, $urandom, $urandom});
    10: begin
      address = $urandom % 256;
      if (address[5:0] == EVENT_TIMEOUT) address = address ^ 1;
      write_config(TARGET_TRANSMIT_STATISTICS, address, {$urandom, $urandom, $urandom, $urandom});
    end
    default: begin
      case (undefined_choice)
        0: read_config(8 + $urandom % 8, $urandom % 65536);
        1: write_config(TARGET_TOP, 4 + $urandom % 65532, 128'($urandom));
        2: read_partition($urandom % 4, 5 + $urandom % 251);
        3: read_partition($urandom % 4, ($urandom % 2) ? 'h200 + $urandom % 512 : 'h800 + $urandom % 63488);
        4: read_config(TARGET_PROFILE, 128 + $urandom % 65408);
        default: read_config(TARGET_RECEIVE_STATISTICS + $urandom % 2, 256 + $urandom % 65280);
      endcase
    end
  endcase
endtask

task automatic random_pool(int pool_id, int per_partition);
  pool[pool_id].delete();
  for (int p = 0; p < partition_count; p++) begin
    for (int k = 0; k < per_partition; k++) begin
      int connection;
      connection = (((p * 3 + k) % 8) << 10) | ((k % 4) << 6) | ($urandom % 1024 & 'h33f);
      pool[pool_id].push_back(key_of(p, connection));
      write_word(p, connection >> 6, {$urandom, $urandom, $urandom, $urandom});
    end
  end
endtask

task automatic group_pool(int pool_id, int partition, int group);
  for (int c = 0; c < 1024; c++) begin
    pool[pool_id].push_back(key_of(partition, (group << 10) | c));
  end
endtask

// REGISTER WIDTHS AND READ-BACK
task automatic register_test();
  logic [127:0] ones;
  ones = '1;
  for (int a = 0; a < partition_count; a++) begin
    write_config(TARGET_TOP, a, ones);
    read_config(TARGET_TOP, a);
  end
  write_config(TARGET_PROFILE, 127, ones);
  read_config(TARGET_PROFILE, 127);
  read_config(TARGET_PROFILE, 126);
  write_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address(3, 15)), ones);
  read_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address(3, 15)));
  write_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(2, 9)), ones);
  read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(2, 9)));
  for (int p = 0; p < partition_count; p++) begin
    write_partition(p, ADDRESS_LOCAL, ones);
    read_partition(p, ADDRESS_LOCAL);
    write_partition(p, ADDRESS_REMOTE, ones);
    read_partition(p, ADDRESS_REMOTE);
    write_partition(p, ADDRESS_TICK_PERIOD, ones);
    read_partition(p, ADDRESS_TICK_PERIOD);
    write_partition(p, ADDRESS_TICK_PERIOD, 128'd0);
    write_partition(p, ADDRESS_COUNTER, ones);
    read_partition(p, ADDRESS_COUNTER);
    write_partition(p, ADDRESS_COUNTER, 128'h1234);
    read_partition(p, ADDRESS_COUNTER);
    write_partition(p, ADDRESS_KEY, {64'd0, $urandom, $urandom});
    read_partition(p, ADDRESS_KEY);
    read_partition(p, ADDRESS_COUNTER);
    write_partition(p, ADDRESS_WHEEL + 255, ones);
    read_partition(p, ADDRESS_WHEEL + 255);
    write_partition(p, ADDRESS_WHEEL + 255, 128'd0);
    write_partition(p, ADDRESS_BITMAP + 1023, ones);
    read_partition(p, ADDRESS_BITMAP + 1023);
  end
  wait_quiet(4000);
  write_config(TARGET_TOP, 0, {96'd0, LOCAL_BASE});
  write_config(TARGET_TOP, 1, {112'd0, LPORT_BASE});
  write_config(TARGET_TOP, 2, {96'd0, REMOTE_ADDRESS});
  write_config(TARGET_TOP, 3, {112'd0, REMOTE_PORT});
  for (int p = 0; p < partition_count; p++) begin
    write_partition(p, ADDRESS_LOCAL, {80'd0, LPORT_BASE, local_of(p, 0)});
    write_partition(p, ADDRESS_REMOTE, {80'd0, REMOTE_PORT, REMOTE_ADDRESS});
  end
  wait_quiet(4000);
endtask

// Every row of the phase table in every partition and bitmap bank, each segment one slot after the
// configuration write that set its phase.
task automatic phase_table_sweep();
  logic [5:0] variants [9];
  variants = '{FLAG_RST | FLAG_ACK, FLAG_FIN | FLAG_ACK, FLAG_SYN | FLAG_ACK, FLAG_ACK | FLAG_PSH, FLAG_ACK,
               FLAG_SYN | FLAG_RST | FLAG_FIN | FLAG_ACK, FLAG_FIN, FLAG_ACK | FLAG_URG, FLAG_ACK | FLAG_PSH};
  for (int p = 0; p < partition_count; p++) begin
    for (int bank = 0; bank < bank_count; bank++) begin
      for (int phase_code = 0; phase_code < phase_count; phase_code++) begin
        for (int v = 0; v < variant_count; v++) begin
          int          connection;
          logic [31:0] counter;
          logic [31:0] ack;
          logic [15:0] payload;
          logic [127:0] word;
          connection = ((8 + (p + bank) % 8) << 10) | ($urandom % 4 << 8) | (bank << 6) | ($urandom % 64);
          word = {$urandom, $urandom, $urandom, $urandom};
          word[2 * (connection % 64) +: 2] = 2'(phase_code);
          write_word(p, connection >> 6, word);
          counter = {select_bit[p], 31'($urandom)};
          ack = isn_under(key_for(p, counter[31]), p, connection, counter) + offset_of(2'(phase_code), request_length(connection));
          payload = (v == 3 || v == 8) ? 16'(1 + $urandom % 1400) : 16'd0;
          // the last variant misses the acknowledgment by one
          if (v == 8) ack = ack + 32'd1;
          push(segment_for(p, connection, $urandom, ack, $urandom, counter, payload, variants[v]));
        end
      end
    end
  end
  wait_quiet(20000);
endtask

// LATENCY AND THE PHASE TABLE
task automatic test_latency();
  bit all_events;
  check_latency = 1;
  full_rate = 1;
  start_run();

  random_pool(0, 6);
  stray_percent = 6;
  wait_quiet(4000);
  for (int i = 0; i < 700; i++) begin
    if (i % 12 == 11) begin
      push_random_config(0, 0);
    end else begin
      push_generated(GEN_RANDOM, 0);
    end
  end
  wait_quiet(8000);
  phase_table_sweep();
  register_test();

  $display("FIGURE reply_latency_min %0d", reply_latency_min);
  $display("FIGURE reply_latency_max %0d", reply_latency_max);

  // each partition
  for (int p = 0; p < partition_count; p++) begin
    expect_true(partition_latency_max[p] != 0, $sformatf("no reply left partition %0d, so its latency was not measured", p));
    $display("FIGURE reply_latency_%s_min %0d", partition_name(p), partition_latency_min[p]);
    $display("FIGURE reply_latency_%s_max %0d", partition_name(p), partition_latency_max[p]);
  end
  all_events = 1;
  for (int e = 0; e < receive_event_count; e++) begin
    $display("receive event %0d seen %0d times", e, event_tally[e]);
    if (event_tally[e] == 0) all_events = 0;
  end
  expect_true(reply_latency_min == REPLY_LATENCY && reply_latency_max == REPLY_LATENCY,
              $sformatf("reply latency %0d to %0d cycles, the specification gives %0d for every partition",
                        reply_latency_min, reply_latency_max, REPLY_LATENCY));
  finish_run(all_events && back_to_back >= 40,
             $sformatf("bench coverage: every receive event must occur and back-to-back pairs reach 40 (%0d)",
                       back_to_back));
endtask

// SUSTAINED WORKLOAD
task automatic test_workload();
  longint rx_first;
  longint rx_last;
  longint tx_first;
  longint tx_last;
  longint rx_count;
  longint tx_count;
  longint tx_all [$];
  check_latency = 1;
  full_rate = 1;
  start_run();

  for (int p = 0; p < partition_count; p++) begin
    fill_group(p, 1, PHASE_OPEN);
    fill_group(p, 2, PHASE_SYN_SENT);
    group_pool(0, p, 1);
    group_pool(0, p, 2);
    group_pool(0, p, 4);
  end
  write_partition(1, ADDRESS_TICK_PERIOD, 128'd16);
  wait_quiet(4000);

  // The slot is read at most 4,096 cycles after arming, inside the stream, and is cleared before it comes round again.
  // The group is all CLOSED, because a timeout report would take a merge slot inside the measured window.
  arm(1, 37, 64'd1 << 3);
  for (int g = 0; g < group_count; g++) armed_slot[1][g] = -1;
  wait_quiet(200);
  recording = 1;
  for (int i = 0; i < 2400; i++) begin
    push_generated(GEN_ANSWERED, 0);
  end
  wait_drained(10000);
  settle(20000);
  recording = 0;
  disarm(1, 37);
  wait_quiet(200);

  rx_count = rx_segment_cycles.size();
  rx_first = rx_segment_cycles[0];
  rx_last = rx_segment_cycles[rx_segment_cycles.size() - 1];
  foreach (tx_reply_cycles[i]) tx_all.push_back(tx_reply_cycles[i]);
  foreach (tx_send_cycles[i]) tx_all.push_back(tx_send_cycles[i]);
  tx_all.sort();
  tx_count = tx_all.size();
  tx_first = tx_all[0];
  tx_last = tx_all[tx_all.size() - 1];
  $display("FIGURE rx_segments %0d", rx_count);
  $display("FIGURE rx_window_cycles %0d", rx_last - rx_first + 2);
  $display("FIGURE tx_segments %0d", tx_count);
  $display("FIGURE tx_window_cycles %0d", tx_last - tx_first + 2);
  $display("workload: receive %.1f Mpps, transmit %.1f Mpps (%0d replies, %0d sends)",
           mpps(rx_count, rx_last - rx_first + 2), mpps(tx_count, tx_last - tx_first + 2),
           tx_reply_cycles.size(), tx_send_cycles.size());
  report_gaps("workload transmit", tx_all);
  expect_true(tx_send_cycles.size() == 1024, "workload: 1,024 timer sends expected");
  finish_run(reaches_slot_rate(rx_count, rx_last - rx_first + 2) && reaches_slot_rate(tx_count, tx_last - tx_first + 2),
             "workload below one descriptor per slot (595.2 Mpps) in a direction");
endtask

// LONG TICK PERIODS
// The partition must not have ticked since reset, so that its first tick reads slot 0. That slot holds a group of
// CLOSED connections, and a tick in any of these windows would show as SYNs that no visit expects and as words
// read back in SYN_SENT. Each period is far longer than its window, with one high bit and a few low bits set,
// so a decrement that loses the high bit ticks inside the window.
task automatic long_tick_periods(int partition, int group);
  write_partition(partition, ADDRESS_WHEEL + 0, {64'd0, 64'd1 << group});
  for (int high_bit = 16; high_bit < 24; high_bit++) begin
    write_partition(partition, ADDRESS_TICK_PERIOD, 128'((1 << high_bit) + 64));
    wait_quiet(200);
    wait_cycles(300);
    write_partition(partition, ADDRESS_TICK_PERIOD, 128'd0);
  end
  write_partition(partition, ADDRESS_WHEEL + 0, 128'd0);
  read_group(partition, group);
  wait_quiet(2000);
  $display("long tick periods: partition %0d did not tick within 300 cycles of periods 2^16 + 64 to 2^23 + 64", partition);
endtask

// ONE PARTITION SENDING ALONE
task automatic test_send_alone();
  longint first;
  longint last;
  longint count;
  check_latency = 1;
  full_rate = 1;
  start_run();

  write_partition(0, ADDRESS_TICK_PERIOD, 128'd16);
  wait_quiet(200);
  recording = 1;
  arm(0, 23, (64'd1 << 20) | (64'd1 << 21));
  for (int g = 0; g < group_count; g++) armed_slot[0][g] = -1;
  settle(30000);
  recording = 0;
  disarm(0, 23);
  wait_quiet(200);

  count = tx_send_cycles.size();
  first = tx_send_cycles[0];
  last = tx_send_cycles[tx_send_cycles.size() - 1];
  $display("send_alone: %0d sends in %0d cycles, %.1f Mpps", count, last - first + 2, mpps(count, last - first + 2));
  report_gaps("send_alone transmit", tx_send_cycles);
  expect_true(count == 2048, "send_alone: 2,048 sends expected");
  long_tick_periods(3, 5);
  finish_run(reaches_slot_rate(count, last - first + 2),
             $sformatf("one partition sending alone reached %.1f Mpps, below 595.2", mpps(count, last - first + 2)));
endtask

// SILENT OUTCOMES CARRY QUEUED SENDS
task automatic test_silent_mix();
  longint rx_first;
  longint rx_last;
  longint rx_count;
  longint tx_first;
  longint tx_last;
  longint tx_count;
  check_latency = 1;
  full_rate = 1;
  start_run();

  for (int p = 0; p < partition_count; p++) begin
    fill_group(p, 1, PHASE_OPEN);
    group_pool(0, p, 1);
  end
  for (int p = 0; p < partition_count; p++) begin
    group_pool(1 + p, p, 1);
    for (int w = 8; w < words_per_group; w++) begin
      write_word(p, 2 * 16 + w, phase_word(PHASE_OPEN));
    end
    write_partition(p, ADDRESS_TICK_PERIOD, 128'd16);
  end
  wait_quiet(4000);
  for (int p = 0; p < partition_count; p++) begin
    arm(p, 11, 64'd1 << 2);
    for (int g = 0; g < group_count; g++) armed_slot[p][g] = -1;
  end
  while (sends_seen[0] < 8 || sends_seen[1] < 8 || sends_seen[2] < 8 || sends_seen[3] < 8) begin
    if (cycle > 20000) abort("silent_mix: timer sends never started");
    @(negedge clk);
  end

  recording = 1;
  for (int i = 0; i < 1024; i++) begin
    if (i % 4 == 3) begin
      push_generated(GEN_PURE_ACK, 1 + (i / 4) % 4);
    end else begin
      push_generated(GEN_DATA, 0);
    end
  end
  wait_drained(10000);
  wait_quiet(2000);
  recording = 0;

  rx_count = rx_segment_cycles.size();
  rx_first = rx_segment_cycles[0];
  rx_last = rx_segment_cycles[rx_segment_cycles.size() - 1];

  // The window ends six replies early: once receive stops, tokens may reserve the queue head before the
  // last silent slots reach the merge, and the sends then leave in the token slots instead.
  tx_first = tx_reply_cycles[0];
  tx_last = tx_reply_cycles[tx_reply_cycles.size() - 7];
  tx_count = count_between(tx_reply_cycles, tx_first, tx_last) + count_between(tx_send_cycles, tx_first, tx_last);
  $display("silent_mix: receive %0d segments in %0d cycles, %.1f Mpps", rx_count, rx_last - rx_first + 2,
           mpps(rx_count, rx_last - rx_first + 2));
  $display("silent_mix: transmit %0d descriptors (%0d sends) in %0d cycles, %.1f Mpps", tx_count,
           count_between(tx_send_cycles, tx_first, tx_last), tx_last - tx_first + 2, mpps(tx_count, tx_last - tx_first + 2));
  begin
    longint window [$];
    longint stream_end;
    stream_end = tx_reply_cycles[tx_reply_cycles.size() - 1];
    foreach (tx_reply_cycles[i]) window.push_back(tx_reply_cycles[i]);
    foreach (tx_send_cycles[i]) if (tx_send_cycles[i] >= tx_first && tx_send_cycles[i] <= stream_end) window.push_back(tx_send_cycles[i]);
    report_gaps("silent_mix transmit to the last reply", window);
  end
  settle(20000);
  for (int p = 0; p < partition_count; p++) disarm(p, 11);
  wait_quiet(200);
  finish_run(reaches_slot_rate(rx_count, rx_last - rx_first + 2) && reaches_slot_rate(tx_count, tx_last - tx_first + 2),
             $sformatf("silent slots did not carry queued sends: transmit %.1f Mpps, receive %.1f Mpps",
                       mpps(tx_count, tx_last - tx_first + 2), mpps(rx_count, rx_last - rx_first + 2)));
endtask

// TRANSMIT BACKPRESSURE
task automatic test_backpressure();
  start_run();
  random_pool(0, 8);
  stray_percent = 5;
  for (int p = 2; p < partition_count; p++) begin
    for (int w = 4; w < words_per_group; w++) begin
      write_word(p, 13 * 16 + w, phase_word(PHASE_OPEN));
    end
    write_partition(p, ADDRESS_TICK_PERIOD, 128'd2);
  end
  wait_quiet(4000);
  for (int w = 4; w < words_per_group; w++) begin
    write_word(2, 14 * 16 + w, phase_word(PHASE_OPEN));
  end
  wait_quiet(4000);

  // Slot 41 comes due while slot 40's visit is still sending, so its tick is held and not skipped.
  arm(2, 40, 64'd1 << 13);
  arm(2, 41, 64'd1 << 14);
  arm(3, 90, 64'd1 << 13);

  // random ready
  for (int i = 0; i < 1600; i++) begin
    @(negedge clk);
    tx_ready = ($urandom % 2);
    if (rx_queue.size() < 4) begin
      if ($urandom % 8 == 0) push_random_config(0, 1);
      else push_generated(GEN_RANDOM, 0);
    end
  end

  // single-cycle drops, then single-cycle grants
  for (int i = 0; i < 1600; i++) begin
    @(negedge clk);
    tx_ready = (i % (2 + (i / 100) % 8)) != 0;
    if (rx_queue.size() < 4) begin
      if ($urandom % 8 == 0) push_random_config(0, 1);
      else push_generated(GEN_RANDOM, 0);
    end
  end
  for (int i = 0; i < 1200; i++) begin
    @(negedge clk);
    tx_ready = (i % (2 + (i / 100) % 6)) == 0;
    if (rx_queue.size() < 4) begin
      if ($urandom % 8 == 0) push_random_config(0, 1);
      else push_generated(GEN_RANDOM, 0);
    end
  end
  @(negedge clk);
  tx_ready = 1;
  finish_run(1, "");
endtask

// LONG BACKPRESSURE DURING TIMER SENDS
task automatic test_long_backpressure();
  longint admitted_before;
  longint blocked_start;
  bit     ready_while_blocked;
  start_run();
  for (int p = 0; p < partition_count; p++) begin
    fill_group(p, 1, PHASE_OPEN);
    group_pool(0, p, 1);
  end
  for (int p = 0; p < 4; p += 3) begin
    for (int w = 4; w < words_per_group; w++) begin
      write_word(p, 6 * 16 + w, phase_word(PHASE_OPEN));
    end
    write_partition(p, ADDRESS_TICK_PERIOD, 128'd2);
  end
  wait_quiet(4000);
  arm(0, 50, 64'd1 << 6);
  arm(3, 50, 64'd1 << 6);

  while (sends_seen[0] + sends_seen[3] < 20) begin
    if (cycle > 20000) abort("long_backpressure: timer sends never started");
    @(negedge clk);
    if (rx_queue.size() < 2 && $urandom % 3 == 0) push_generated(GEN_DATA, 0);
  end

  tx_ready = 0;
  admitted_before = event_tally[EVENT_DATA] + event_tally[EVENT_CONFIGURATION];
  ready_while_blocked = 0;
  blocked_start = cycle;
  for (int i = 0; i < 4000; i++) begin
    @(negedge clk);
    if (rx_queue.size() < 4) begin
      if ($urandom % 6 == 0) read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address($urandom % 4, EVENT_SYN)));
      else push_generated(GEN_DATA, 0);
    end
    if (i > 300 && rx_ready) ready_while_blocked = 1;
  end
  $display("long_backpressure: %0d descriptors admitted in %0d cycles with tx_ready low",
           event_tally[EVENT_DATA] + event_tally[EVENT_CONFIGURATION] - admitted_before, cycle - blocked_start);
  expect_true(!ready_while_blocked, "rx_ready rose during long backpressure although every egress entry was taken");
  tx_ready = 1;
  for (int i = 0; i < 600; i++) begin
    @(negedge clk);
    if (rx_queue.size() < 2) push_generated(GEN_DATA, 0);
  end
  finish_run(1, "");
endtask

// KEY CHANGE IN MID-TRAFFIC
task automatic answer_sends(int partition, int group, int words);
  for (int c = group << 10; c < (group << 10) + connections_per_word * words; c++) begin
    longint key;
    logic [31:0] counter;
    key = key_of(partition, c);
    if (observed_counter.exists(key)) begin
      counter = observed_counter[key];
      push_expecting(segment_for(partition, c, $urandom,
                                 isn_under(key_for(partition, counter[31]), partition, c, counter) + 32'd1,
                                 $urandom, counter, 16'd0, FLAG_SYN | FLAG_ACK), EVENT_OPENED);
    end
  end
endtask

function automatic logic [255:0] data_segment(int partition, int connection, logic [63:0] key, logic [31:0] counter);
  logic [31:0] isn;
  isn = isn_under(key, partition, connection, counter);
  return segment_for(partition, connection, $urandom, isn + 32'd1 + request_length(connection), $urandom, counter,
                     16'(1 + $urandom % 1000), FLAG_ACK | FLAG_PSH);
endfunction

task automatic push_data(int partition, int connection, logic [63:0] key, logic [31:0] counter, int event_code);
  push_expecting(data_segment(partition, connection, key, counter), event_code);
endtask

task automatic test_key_change();
  logic [63:0] key_a [4];
  logic [63:0] key_b [4];
  logic [63:0] key_c [4];
  logic [255:0] around_write [4];
  check_latency = 1;
  full_rate = 1;
  start_run();
  for (int p = 0; p < 2; p++) begin
    key_a[p] = current_key[p];
    key_b[p] = {$urandom, $urandom};
    key_c[p] = {$urandom, $urandom};
    for (int w = 1; w < words_per_group; w++) begin
      write_word(p, 9 * 16 + w, phase_word(PHASE_OPEN));
      write_word(p, 10 * 16 + w, phase_word(PHASE_OPEN));
    end
    fill_group(p, 1, PHASE_OPEN);
    write_partition(p, ADDRESS_TICK_PERIOD, 128'd2);
  end
  wait_quiet(4000);

  // connections opened by the engine under key A
  arm(0, 60, 64'd1 << 9);
  arm(1, 60, 64'd1 << 9);
  settle(20000);
  for (int p = 0; p < 2; p++) answer_sends(p, 9, 1);
  wait_quiet(4000);

  // key B written in a stream with one segment per slot
  for (int p = 0; p < 2; p++) begin
    for (int i = 0; i < 12; i++) begin
      int c;
      c = (9 << 10) | ($urandom % 64);
      push_data(p, c, key_a[p], observed_counter[key_of(p, c)], EVENT_DATA);
    end
    // the same connection under the old and the new key on both sides of the write
    for (int i = 0; i < 4; i++) begin
      around_write[i] = data_segment(p, (1 << 10) | 5, (i == 1 || i == 2) ? key_b[p] : 64'd0, 32'h0000_0100 + 32'(i));
    end
    push_expecting(around_write[0], EVENT_DATA);
    push_expecting(around_write[1], EVENT_CHECK_FAILED);
    write_partition(p, ADDRESS_KEY, {64'd0, key_b[p]});
    push_expecting(around_write[2], EVENT_DATA);
    push_expecting(around_write[3], EVENT_CHECK_FAILED);
    for (int i = 0; i < 12; i++) begin
      int c;
      c = (9 << 10) | ($urandom % 64);
      push_data(p, c, key_a[p], observed_counter[key_of(p, c)], EVENT_DATA);
    end
    read_partition(p, ADDRESS_COUNTER);
  end
  wait_quiet(4000);

  // sends under key B
  arm(0, 61, 64'd1 << 10);
  arm(1, 61, 64'd1 << 10);
  settle(20000);
  for (int p = 0; p < 2; p++) answer_sends(p, 10, 1);
  wait_quiet(4000);

  // key C strands key A connections and keeps key B ones
  for (int p = 0; p < 2; p++) begin
    write_partition(p, ADDRESS_KEY, {64'd0, key_c[p]});
    for (int i = 0; i < 8; i++) begin
      int c;
      c = (9 << 10) | ($urandom % 64);
      push_data(p, c, key_a[p], observed_counter[key_of(p, c)], EVENT_CHECK_FAILED);
      c = (10 << 10) | ($urandom % 64);
      push_data(p, c, key_b[p], observed_counter[key_of(p, c)], EVENT_DATA);
    end
    push_data(p, (1 << 10) | 6, key_c[p], 32'h8000_0200, EVENT_DATA);
    read_partition(p, ADDRESS_COUNTER);
    read_group(p, 9);
  end
  finish_run(1, "");
endtask

// LOST SYN AND FIN RECOVERED BY THE SCANNER
task automatic test_lost_segments();
  logic [127:0] word;
  logic [31:0]  first_counter [4];
  logic [63:0]  timeouts_before [2];
  int           fin_connection;
  int           spread_groups [10];
  logic [63:0]  timeouts_spread [4];
  spread_groups = '{0, 3, 9, 14, 18, 27, 36, 45, 54, 63};
  check_latency = 1;
  full_rate = 1;
  start_run();
  write_partition(2, ADDRESS_TICK_PERIOD, 128'd2);
  write_partition(3, ADDRESS_TICK_PERIOD, 128'd2);
  write_partition(1, ADDRESS_TICK_PERIOD, 128'd2);

  // dropped SYN: partition 2 group 5
  word = phase_word(PHASE_OPEN);
  word[7:0] = 8'h00;
  write_word(2, 5 * 16, word);
  for (int w = 1; w < words_per_group; w++) write_word(2, 5 * 16 + w, phase_word(PHASE_OPEN));
  wait_quiet(4000);
  arm(2, 70, 64'd1 << 5);
  settle(20000);
  for (int i = 0; i < 4; i++) first_counter[i] = observed_counter[key_of(2, (5 << 10) | i)];

  word = phase_word(PHASE_FIN_SENT);
  word[7:0] = 8'h55;
  write_word(2, 5 * 16, word);
  for (int w = 1; w < words_per_group; w++) write_word(2, 5 * 16 + w, phase_word(PHASE_FIN_SENT));
  wait_quiet(4000);
  arm(2, 70, 64'd1 << 5);
  settle(20000);
  for (int i = 0; i < 4; i++) begin
    logic [31:0] counter;
    counter = observed_counter[key_of(2, (5 << 10) | i)];
    expect_true(counter != first_counter[i],
                $sformatf("resent SYN of connection %0d reused counter %08x", i, counter));
  end
  answer_sends(2, 5, 1);
  push_expecting(segment_for(2, (5 << 10) | 1, $urandom,
                             isn_under(key_for(2, first_counter[1][31]), 2, (5 << 10) | 1, first_counter[1]) + 32'd1,
                             $urandom, first_counter[1], 16'd0, FLAG_SYN | FLAG_ACK), EVENT_CHECK_FAILED);
  read_group(2, 5);
  wait_quiet(4000);

  // dropped FIN: partition 3 group 6 all OPEN, one connection left in FIN_SENT
  fill_group(3, 6, PHASE_OPEN);
  fill_group(1, 7, PHASE_OPEN);
  fin_connection = (6 << 10) | 300;
  begin
    logic [31:0] counter;
    counter = {select_bit[3], 31'h0000_4567};
    push_expecting(segment_for(3, fin_connection, 32'h1111_0000,
                               isn_under(current_key[3], 3, fin_connection, counter) + 32'd1 + request_length(fin_connection),
                               $urandom, counter, 16'd0, FLAG_FIN | FLAG_ACK), EVENT_FIN_RECEIVED);
  end
  read_timeouts(3);
  read_timeouts(1);
  wait_quiet(4000);
  timeouts_before[0] = transmit_statistics[statistics_address(3, EVENT_TIMEOUT)];
  timeouts_before[1] = transmit_statistics[statistics_address(1, EVENT_TIMEOUT)];

  // the whole group of OPEN connections times out with no send to show the visit
  arm(3, 80, 64'd1 << 6);
  arm(1, 80, 64'd1 << 7);
  while (!(timeout_progress[3] && timeout_progress[1])) begin
    if (cycle > 60000) abort("lost_segments: no timeout was counted");
    read_timeouts(3);
    read_timeouts(1);
    wait_quiet(2000);
    if (timeout_progress[3] && armed_slot[3][6] >= 0) disarm(3, 80);
    if (timeout_progress[1] && armed_slot[1][7] >= 0) disarm(1, 80);
  end
  if (armed_slot[3][6] >= 0) disarm(3, 80);
  if (armed_slot[1][7] >= 0) disarm(1, 80);
  settle(20000);
  expect_true(transmit_statistics[statistics_address(3, EVENT_TIMEOUT)] - timeouts_before[0] == 64'd1024,
              "a due group of OPEN and FIN_SENT connections did not add 1,024 timeouts");
  expect_true(transmit_statistics[statistics_address(1, EVENT_TIMEOUT)] - timeouts_before[1] == 64'd1024,
              "a due group of OPEN connections did not add 1,024 timeouts");
  read_group(3, 6);
  read_group(1, 7);

  // One slot with ten due groups, spread over every byte of the slot and every bit position within a byte,
  // all OPEN, so the visit shows only in the timeout counter.
  begin
    logic [63:0] mask;
    mask = 0;
    foreach (spread_groups[i]) mask[spread_groups[i]] = 1;
    for (int p = 0; p < partition_count; p++) begin
      foreach (spread_groups[i]) fill_group(p, spread_groups[i], PHASE_OPEN);
      write_partition(p, ADDRESS_TICK_PERIOD, 128'd2);
    end
    wait_quiet(8000);
    for (int p = 0; p < partition_count; p++) begin
      timeouts_spread[p] = transmit_statistics[statistics_address(p, EVENT_TIMEOUT)];
      timeout_progress[p] = 0;
      arm(p, 200, mask);
    end
    while (!(timeout_progress[0] && timeout_progress[1] && timeout_progress[2] && timeout_progress[3])) begin
      if (cycle > 60000) abort("lost_segments: the ten-group slot was never visited");
      wait_cycles(40);
      for (int p = 0; p < partition_count; p++) read_timeouts(p);
      wait_quiet(2000);
    end
    for (int p = 0; p < partition_count; p++) disarm(p, 200);
    settle(20000);
    for (int p = 0; p < partition_count; p++) begin
      expect_true(transmit_statistics[statistics_address(p, EVENT_TIMEOUT)] - timeouts_spread[p] == 64'd10240,
                  $sformatf("partition %0d: ten due OPEN groups in one slot did not add 10,240 timeouts", p));
      read_group(p, 63);
    end
  end

  // the timed-out connection answers a late FIN
  begin
    logic [31:0] counter;
    counter = {select_bit[3], 31'h0000_4567};
    push_expecting(segment_for(3, fin_connection, 32'h1111_0000,
                               isn_under(current_key[3], 3, fin_connection, counter) + 32'd2 + request_length(fin_connection),
                               $urandom, counter, 16'd0, FLAG_FIN | FLAG_ACK), EVENT_LATE_FIN);
  end
  finish_run(1, "");
endtask

// STATISTICS READS UNDER SEND LOAD
task automatic test_counters();
  check_latency = 1;
  full_rate = 1;
  start_run();
  for (int p = 0; p < partition_count; p++) begin
    fill_group(p, 1, PHASE_OPEN);
    group_pool(0, p, 1);
    group_pool(1 + p, p, 1);
    for (int w = 4; w < words_per_group; w++) begin
      write_word(p, 8 * 16 + w, phase_word(PHASE_OPEN));
    end
  end
  set_ticks(2);
  wait_quiet(4000);
  for (int p = 0; p < partition_count; p++) arm(p, 100 + 3 * p, 64'd1 << 8);
  while (sends_seen[0] + sends_seen[1] + sends_seen[2] + sends_seen[3] < 16) begin
    if (cycle > 20000) abort("counters: timer sends never started");
    @(negedge clk);
  end

  for (int round = 0; round < 60; round++) begin
    int burst;
    burst = 2 + $urandom % 7;
    for (int i = 0; i < burst; i++) begin
      int choice;
      choice = $urandom % 8;
      case (choice)
        0, 1, 2: read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address($urandom % 4, EVENT_SYN)));
        3: read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address($urandom % 4, EVENT_REPLY)));
        4: read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address($urandom % 4, EVENT_TX_CONFIGURATION)));
        5: read_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address(0, EVENT_CONFIGURATION)));
        6: read_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address($urandom % 4, EVENT_DATA)));
        default: push_generated(GEN_DATA, 0);
      endcase
    end
    if (round % 3 == 1) begin
      // A counter one below 2^k carries through every bit below k at its next count; k steps through 8 to 63.
      int step;
      step = round / 3;
      for (int p = 0; p < partition_count; p++) begin
        write_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address(p, EVENT_DATA)),
                     128'((64'h1 << (8 + (5 * step + p) % 56)) - 64'd1));
        write_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(p, EVENT_REPLY)),
                     128'((64'h1 << (8 + (8 * step + p) % 56)) - 64'd1));
        write_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(p, EVENT_SYN)),
                     128'((64'h1 << (8 + (8 * step + 4 + p) % 56)) - 64'd1));
      end
      write_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address(0, EVENT_CONFIGURATION)),
                   128'((64'h1 << (8 + (5 * step + 4) % 56)) - 64'd1));
      for (int p = 0; p < partition_count; p++) push_generated(GEN_DATA, 1 + p);
    end
    if (round == 30) begin
      write_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(2, EVENT_SYN)), 128'd1_000_000);
      read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(2, EVENT_SYN)));
      write_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address(1, EVENT_DATA)), 128'd5_000);
      read_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address(1, EVENT_DATA)));
    end
    if (round % 2 == 0) begin
      for (int i = 0; i < 6; i++) begin
        read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(i % 4, EVENT_SYN)));
      end
    end
    wait_drained(4000);
    wait_cycles(2 * ($urandom % 6));
  end
  finish_run(1, "");
endtask

// RESET IN MID-TRAFFIC
// The access is offered from the first cycle after the reset ends until the receive port takes it.
task automatic pulse_reset(int low_cycles, rx_item_t access);
  reset_access = access;
  reset_access.after_reset = 1;
  reset_access_armed = 1;
  rst_n = 0;
  repeat (low_cycles - 1) @(negedge clk);
  offer_at_release = 1;
  @(negedge clk);
  rst_n = 1;
  @(negedge clk);
  reset_access_armed = 0;
endtask

task automatic traffic_with_sends(int cycles, bit random_ready);
  for (int i = 0; i < cycles; i++) begin
    @(negedge clk);
    if (random_ready) tx_ready = ($urandom % 4) != 0;
    if (rx_queue.size() == 0 && $urandom % 3 != 0) begin
      if ($urandom % 10 == 0) read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(0, EVENT_SYN)));
      else push_generated(GEN_ANSWERED, 0);
    end
  end
endtask

task automatic prepare_reset_traffic();
  pool[0].delete();
  for (int p = 0; p < partition_count; p++) begin
    fill_group(p, 1, PHASE_OPEN);
    group_pool(0, p, 1);
  end
  for (int w = 8; w < words_per_group; w++) begin
    write_word(0, 3 * 16 + w, phase_word(PHASE_OPEN));
  end
  write_partition(0, ADDRESS_TICK_PERIOD, 128'd2);
  wait_quiet(4000);
  arm(0, 5, 64'd1 << 3);
  begin
    longint start;
    start = cycle;
    while (sends_seen[0] < 12) begin
      if (cycle - start > 4000) abort("reset: timer sends never started");
      @(negedge clk);
    end
  end
endtask

task automatic mark_memories();
  write_word(0, 0, '1);
  write_word(3, 1023, '1);
  write_partition(1, ADDRESS_WHEEL + 200, {64'd0, 64'h0123_4567_89ab_cdef});
  write_config(TARGET_PROFILE, 127, '1);
  write_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address(3, EVENT_RESET)), 128'd12345);
  write_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(2, EVENT_REPLY)), 128'd777);
  write_partition(2, ADDRESS_COUNTER, 128'd5000);
  write_partition(3, ADDRESS_TICK_PERIOD, 128'd77777);
endtask

task automatic check_cleared();
  read_partition(0, ADDRESS_BITMAP + 0);
  read_partition(3, ADDRESS_BITMAP + 1023);
  read_partition(1, ADDRESS_WHEEL + 200);
  read_config(TARGET_PROFILE, 127);
  read_config(TARGET_PROFILE, 0);
  read_config(TARGET_RECEIVE_STATISTICS, int'(statistics_address(3, EVENT_RESET)));
  read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(2, EVENT_REPLY)));
  read_config(TARGET_TRANSMIT_STATISTICS, int'(statistics_address(0, EVENT_SYN)));
  for (int a = 0; a < partition_count; a++) read_config(TARGET_TOP, a);
  for (int p = 0; p < partition_count; p++) begin
    read_partition(p, ADDRESS_LOCAL);
    read_partition(p, ADDRESS_REMOTE);
    read_partition(p, ADDRESS_TICK_PERIOD);
    read_partition(p, ADDRESS_COUNTER);
  end
  wait_quiet(4000);
endtask

// A FIN that passes its check in CLOSED under the zero key with the address registers at zero, so that its reply
// shows the keys, the profile, the bitmap and the partition's registers as reset leaves them. Partition 0 is the
// one whose rebuilt tuple then matches the received one.
function automatic rx_item_t late_fin_after_reset(int connection, logic [31:0] counter);
  rx_item_t    item;
  logic [15:0] index;
  logic [31:0] local_address;
  logic [15:0] lport;
  logic [31:0] isn;
  index = connection[15:0];
  local_address = {26'd0, index[15:10]};
  lport = {6'd0, index[9:0]};
  isn = halfsiphash13(64'd0, local_address, 32'd0, {lport, 16'd0}, counter);
  item = plain_item(segment_word(local_address, 32'd0, lport, 16'd0, $urandom, isn + 32'd2, $urandom, counter, 16'd5,
                                 FLAG_FIN | FLAG_ACK, 8'd0));
  item.expect_event = EVENT_LATE_FIN;
  item.expect_reply = 1;
  return item;
endfunction

// A reply in every slot leaves no slot to grant, so the sends that the scanner starts wait in the holding queue,
// and the transmit port is held back at the end so that the egress FIFO is full when the reset comes.
task automatic reset_in_busy_traffic(int low_cycles, rx_item_t access);
  configure_engine();
  mark_memories();
  prepare_reset_traffic();
  tx_ready = 1;
  for (int i = 0; i < 160; i++) begin
    @(negedge clk);
    keep_queue_filled(GEN_ANSWERED, 0, 2);
    if (i >= 120) tx_ready = (i % 4 == 0);
  end
  expect_true(required_sends_pending > 0 && expected.size() > 0 && cycle - last_admitted_cycle <= 2 && tx_valid,
              $sformatf("bench: reset not in busy traffic (%0d sends and %0d replies pending, %0d cycles %s, tx_valid %0d)",
                        required_sends_pending, expected.size(), cycle - last_admitted_cycle, "since an admission",
                        tx_valid));
  $display("reset: %0d-cycle reset at cycle %0d with %0d sends and %0d replies or answers pending, %s", low_cycles,
           cycle + 1, required_sends_pending, expected.size(), "receive busy, transmit held");
  pulse_reset(low_cycles, access);
  tx_ready = 1;
  wait_ready(20000);
  wait_quiet(2000);
  check_cleared();
endtask

task automatic test_reset();
  rx_item_t access;
  start_run();

  // reset from idle, then a one-cycle pulse from idle
  mark_memories();
  wait_quiet(4000);
  wait_cycles(64);
  expect_true(receive_idle() && nothing_outstanding() && !tx_valid, "bench: the engine is not idle before the reset");
  $display("reset: eight-cycle reset from idle at cycle %0d with a FIN as the first access", cycle + 1);
  pulse_reset(8, late_fin_after_reset((5 << 10) | 77, 32'h0000_1234));
  wait_ready(20000);
  wait_quiet(2000);
  check_cleared();
  wait_cycles(64);
  $display("reset: one-cycle pulse from idle at cycle %0d with a counter read as the first access", cycle + 1);
  pulse_reset(1, plain_item(config_word(0, TARGET_TRANSMIT_STATISTICS, 8'he5,
                                        16'(statistics_address(0, EVENT_REPLY)), 128'd0)));
  wait_ready(20000);
  check_cleared();

  // resets in busy traffic, each followed by replies and sends checked against the model
  reset_in_busy_traffic(3, plain_item(config_word(0, TARGET_PARTITION + 0, 8'he6, 16'(ADDRESS_COUNTER), 128'd0)));
  configure_engine();
  prepare_reset_traffic();
  traffic_with_sends(200, 0);
  settle(20000);
  reset_in_busy_traffic(1, late_fin_after_reset((9 << 10) | 300, 32'h0000_0077));

  // one-cycle pulse on an accept cycle, with the egress FIFO full
  configure_engine();
  mark_memories();
  prepare_reset_traffic();
  tx_ready = 0;
  traffic_with_sends(40, 0);
  while ((cycle + 1) % 2 != epoch_parity) @(negedge clk);
  access = plain_item(config_word(0, TARGET_PARTITION + 0, 8'he1, 16'(ADDRESS_BITMAP), 128'd0));
  tx_ready = 1;
  $display("reset: one-cycle pulse sampled at cycle %0d, an accept cycle", cycle + 1);
  pulse_reset(1, access);
  wait_ready(20000);
  check_cleared();
  wait_cycles(600);

  // keys are zero after reset
  write_config(TARGET_TOP, 0, {96'd0, LOCAL_BASE});
  write_config(TARGET_TOP, 1, {112'd0, LPORT_BASE});
  write_config(TARGET_TOP, 2, {96'd0, REMOTE_ADDRESS});
  write_config(TARGET_TOP, 3, {112'd0, REMOTE_PORT});
  for (int p = 0; p < partition_count; p++) begin
    write_partition(p, ADDRESS_LOCAL, {80'd0, LPORT_BASE, local_of(p, 0)});
    write_partition(p, ADDRESS_REMOTE, {80'd0, REMOTE_PORT, REMOTE_ADDRESS});
    write_word(p, 1 << 4, phase_word(PHASE_OPEN));
    push_data(p, 1 << 10, 64'd0, 32'h0000_0042, EVENT_DATA);
  end
  wait_quiet(4000);

  // long reset in mid-traffic under random backpressure
  configure_engine();
  mark_memories();
  prepare_reset_traffic();
  traffic_with_sends(300, 1);
  access = plain_item(config_word(1, TARGET_TOP, 8'he2, 16'd2, 128'h0000_0000_0000_0000_0000_0000_5eed_0002));
  $display("reset: 300-cycle reset from cycle %0d", cycle + 1);
  pulse_reset(300, access);
  tx_ready = 1;
  wait_ready(20000);
  check_cleared();

  // one-cycle pulse off the accept cycle, then another during initialization
  configure_engine();
  prepare_reset_traffic();
  traffic_with_sends(200, 1);
  tx_ready = 1;
  while ((cycle + 1) % 2 == epoch_parity) @(negedge clk);
  access = plain_item(config_word(0, TARGET_TOP, 8'he3, 16'd2, 128'd0));
  push_generated(GEN_ANSWERED, 0);
  $display("reset: one-cycle pulse sampled at cycle %0d, off the accept cycle", cycle + 1);
  pulse_reset(1, access);
  wait_cycles(40);
  $display("reset: one-cycle pulse during initialization at cycle %0d", cycle + 1);
  access = plain_item(config_word(0, TARGET_PARTITION + 3, 8'he4, 16'(ADDRESS_TICK_PERIOD), 128'd0));
  pulse_reset(1, access);
  wait_ready(20000);
  check_cleared();

  // a segment as the first access after reset
  configure_engine();
  prepare_reset_traffic();
  traffic_with_sends(100, 0);
  access = plain_item(segment_word(32'd0, 32'd0, 16'd0, 16'd0, 32'd1, 32'd2, 32'd3, 32'd4, 16'd0, FLAG_ACK, 8'd0));
  access.expect_event = EVENT_CLOSED_DROP;
  $display("reset: two-cycle reset from cycle %0d with a segment as the first access", cycle + 1);
  pulse_reset(2, access);
  wait_ready(20000);
  check_cleared();

  configure_engine();
  for (int p = 0; p < partition_count; p++) begin
    fill_group(p, 1, PHASE_OPEN);
  end
  for (int i = 0; i < 200; i++) push_generated(GEN_ANSWERED, 0);
  $display("reset: %0d descriptors taken at an edge that sampled rst_n low and %0d in the cycle after, none answered",
           lost_at_reset, lost_after_reset);
  $display("reset: %0d accesses offered from the first cycle after a reset were served in the first cycle rx_ready rose",
           reset_accesses_served);
  finish_run(lost_after_reset > 0 && reset_accesses_served == 8,
             {"reset: no descriptor was offered in the cycle after rst_n was sampled low, or an access offered after ",
              "a reset was not taken in the first cycle rx_ready rose"});
endtask

// TIMER VISIT RACING A SYN-ACK
task automatic test_scan_race();
  logic [127:0] word;
  int           word_next;
  int           step;
  int           opened_after_visit;
  int           closed_by_visit;
  check_latency = 1;
  full_rate = 1;
  start_run();
  race_partition = 2;
  race_group = 12;
  highest_word_seen = -1;

  word = phase_word(PHASE_OPEN);
  for (int i = 0; i < connections_per_word; i += 8) begin
    word[2 * i +: 2] = PHASE_SYN_SENT;
    word[2 * (i + 1) +: 2] = PHASE_CLOSED;
  end
  for (int w = 0; w < words_per_group; w++) begin
    write_word(2, 12 * 16 + w, word);
    for (int i = 0; i < connections_per_word; i += 8) begin
      racing[key_of(2, (12 << 10) | (w << 6) | i)] = 1;
    end
  end
  write_partition(2, ADDRESS_TICK_PERIOD, 128'd2);
  wait_quiet(4000);
  arm(2, 130, 64'd1 << 12);
  while (highest_word_seen < 0) begin
    if (cycle > 20000) abort("scan_race: the visit never started");
    @(negedge clk);
  end

  // Each word's SYN-ACKs go out while the scanner is expected to reach it.
  word_next = 0;
  step = 0;
  while (word_next < 16) begin
    int connection;
    connection = (12 << 10) | (word_next << 6) | (step * 8);
    begin
      logic [31:0] counter;
      counter = {select_bit[2], 31'($urandom)};
      push_expecting(segment_for(2, connection, $urandom, isn_under(key_for(2, counter[31]), 2, connection, counter) + 32'd1,
                                 $urandom, counter, 16'd0, FLAG_SYN | FLAG_ACK), EVENT_OPENED);
    end
    step++;
    if (step == 8) begin
      step = 0;
      word_next++;
    end else if (highest_word_seen < word_next) begin
      wait_cycles(6);
    end
  end
  settle(20000);

  opened_after_visit = 0;
  closed_by_visit = 0;
  for (int w = 0; w < words_per_group; w++) begin
    for (int i = 0; i < connections_per_word; i += 8) begin
      if (phase[2][(12 << 10) | (w << 6) | i] == PHASE_OPEN) opened_after_visit++;
      else closed_by_visit++;
    end
  end
  read_group(2, 12);
  $display("scan_race: %0d SYN-ACKs met the visit first (resent, OPEN), %0d came before it (timed out, CLOSED)",
           opened_after_visit, closed_by_visit);

  // Each partition in turn scans while it receives a segment in every slot, in a random bank each time.
  for (int p = 0; p < partition_count; p++) begin
    fill_group(p, 1, PHASE_OPEN);
    pool[4].delete();
    group_pool(4, p, 1);
    for (int w = 4; w < words_per_group; w++) begin
      write_word(p, 20 * 16 + w, phase_word(PHASE_OPEN));
      write_word(p, 21 * 16 + w, phase_word(PHASE_FIN_SENT));
    end
    write_partition(p, ADDRESS_TICK_PERIOD, 128'd2);
    wait_quiet(4000);
    arm(p, 180, (64'd1 << 20) | (64'd1 << 21));
    for (int i = 0; i < 1200; i++) begin
      if (i % 8 == 7) push_generated(GEN_PURE_ACK, 4);
      else push_generated(GEN_DATA, 4);
    end
    settle(20000);
    write_partition(p, ADDRESS_TICK_PERIOD, 128'd0);
    read_group(p, 20);
    read_group(p, 21);
  end

  // Bitmap reads among the segments make a waiting visit wait one more cycle, so visits also start in the cycle
  // just before a segment's access. A visit that meets a segment in its bank would lose its write-back, which
  // shows only in the word, so every visited word is read back.
  for (int p = 0; p < partition_count; p++) begin
    pool[4].delete();
    group_pool(4, p, 1);
    single_send_group(p, 22, 0, 5, PHASE_OPEN);
    fill_group(p, 23, PHASE_FIN_SENT);
    for (int g = 24; g < 30; g++) fill_group(p, g, (g % 2) ? PHASE_FIN_SENT : PHASE_OPEN);
    write_partition(p, ADDRESS_TICK_PERIOD, 128'd2);
    wait_quiet(4000);
    arm(p, 190, 64'hff << 22);
    for (int i = 0; i < 1400; i++) begin
      int roll;
      int word_address;
      roll = $urandom % 8;
      if (roll < 2) begin
        push_generated(GEN_PURE_ACK, 4);
      end else if (roll < 4) begin
        // any word outside the eight visited groups
        word_address = $urandom % 896;
        if (word_address >= 22 * 16) word_address += 128;
        read_partition(p, ADDRESS_BITMAP + word_address);
      end else begin
        push_generated(GEN_DATA, 4);
      end
    end
    settle(20000);
    write_partition(p, ADDRESS_TICK_PERIOD, 128'd0);
    for (int g = 22; g < 30; g++) read_group(p, g);
  end
  finish_run(opened_after_visit > 0 && closed_by_visit > 0,
             "scan_race: the SYN-ACKs did not straddle the visit, so the race was not exercised");
endtask

// TOKEN WHILE THE ONLY SEND IS HASHED
task automatic single_send_group(int partition, int group, int word_index, int position, logic [1:0] others);
  logic [127:0] word;
  for (int w = 0; w < words_per_group; w++) begin
    word = phase_word(others);
    if (w == word_index) word[2 * position +: 2] = PHASE_CLOSED;
    write_word(partition, group * 16 + w, word);
  end
endtask

task automatic test_token_race();
  int positions [5][2];
  check_latency = 1;
  full_rate = 1;
  start_run();
  positions = '{'{0, 0}, '{5, 33}, '{15, 63}, '{8, 7}, '{3, 62}};
  set_ticks(2);
  for (int p = 0; p < partition_count; p++) begin
    fill_group(p, 1, PHASE_OPEN);
    group_pool(0, p, 1);
  end

  // one partition, visits spread round the wheel
  for (int k = 0; k < 5; k++) begin
    single_send_group(1, 10 + k, positions[k][0], positions[k][1], PHASE_OPEN);
  end
  wait_quiet(4000);
  for (int k = 0; k < 5; k++) arm(1, 10 + 50 * k, 64'd1 << (10 + k));
  settle(12000);

  // every partition at once
  for (int p = 0; p < partition_count; p++) single_send_group(p, 20, 7, 5, PHASE_FIN_SENT);
  wait_quiet(4000);
  for (int p = 0; p < partition_count; p++) arm(p, 140, 64'd1 << 20);
  settle(12000);

  // with sparse answered traffic
  for (int k = 0; k < 5; k++) begin
    single_send_group(1, 30 + k, positions[k][0], positions[k][1], PHASE_OPEN);
  end
  wait_quiet(4000);
  for (int k = 0; k < 5; k++) arm(1, 30 + 50 * k, 64'd1 << (30 + k));
  while (required_sends_pending != 0) begin
    if (cycle > 60000) abort("token_race: a single send was never transmitted");
    if (rx_queue.size() == 0) push_generated(GEN_DATA, 0);
    wait_cycles(10);
  end
  settle(12000);

  // A burst's last sends are still being hashed when their tokens arrive. Receive is idle and one partition
  // sends, so every token serves an item, and the reports of the first 15 words are older than the last
  // word's 64 sends, which must then leave in 64 consecutive slots.
  write_partition(1, ADDRESS_TICK_PERIOD, 128'd32);
  for (int k = 0; k < 2; k++) begin
    logic [127:0] word;
    longint       first;
    longint       last;
    for (int w = 0; w < words_per_group - 1; w++) begin
      for (int i = 0; i < connections_per_word; i++) word[2 * i +: 2] = ($urandom % 2) ? PHASE_OPEN : PHASE_FIN_SENT;
      write_word(1, (40 + k) * 16 + w, word);
    end
    for (int i = 0; i < connections_per_word; i++) word[2 * i +: 2] = (k == 1 && $urandom % 2) ? PHASE_SYN_SENT : PHASE_CLOSED;
    write_word(1, (40 + k) * 16 + 15, word);
    wait_quiet(4000);
    tx_send_cycles.delete();
    recording = 1;
    arm(1, 70 + 90 * k, 64'd1 << (40 + k));
    for (int g = 0; g < group_count; g++) armed_slot[1][g] = -1;
    settle(20000);
    recording = 0;
    disarm(1, 70 + 90 * k);
    wait_quiet(200);
    first = tx_send_cycles[0];
    last = tx_send_cycles[tx_send_cycles.size() - 1];
    $display("token_race: burst %0d, %0d sends in %0d slots", k, tx_send_cycles.size(), (last - first + 2) / 2);
    report_gaps("token_race burst", tx_send_cycles);
    expect_true(tx_send_cycles.size() == 64 && last - first + 2 == 128,
                $sformatf("token_race: the last word's 64 sends took %0d slots, one partition alone is served a token per slot",
                          (last - first + 2) / 2));
  end

  for (int k = 0; k < 5; k++) begin
    answer_sends(1, 10 + k, 16);
    answer_sends(1, 30 + k, 16);
  end
  for (int p = 0; p < partition_count; p++) answer_sends(p, 20, 16);
  finish_run(1, "");
endtask

// SENDS HELD ACROSS ADDRESS WRITES
localparam logic [31:0] NEW_LOCAL_BASE = 32'h0BA5_6F00;
localparam logic [31:0] NEW_REMOTE_ADDRESS = 32'hC0A8_0202;

// The ISN of the tuple that a SYN carries, under the key its counter names.
function automatic logic [31:0] isn_of_syn(int partition, logic [255:0] word, logic [31:0] local_address,
                                          logic [31:0] remote_address);
  return halfsiphash13(key_for(partition, word[93]), local_address, remote_address, {word[189:174], word[173:158]},
                       word[93:62]);
endfunction

task automatic write_addresses(logic [31:0] local_base, logic [31:0] remote_address);
  write_config(TARGET_TOP, 0, {96'd0, local_base});
  write_config(TARGET_TOP, 1, {112'd0, LPORT_BASE});
  write_config(TARGET_TOP, 2, {96'd0, remote_address});
  write_config(TARGET_TOP, 3, {112'd0, REMOTE_PORT});
  for (int p = 0; p < partition_count; p++) begin
    write_partition(p, ADDRESS_LOCAL, {80'd0, LPORT_BASE, local_base[31:8], 2'(p), 6'd0});
    write_partition(p, ADDRESS_REMOTE, {80'd0, REMOTE_PORT, remote_address});
  end
endtask

// Every slot is owned by a counter read, so no token comes, and the sends that the scanner starts in every
// partition wait in their holding queues while the top and every partition take new address registers. A SYN
// may then leave with either tuple, but its seq must be the ISN of the tuple it carries.
task automatic test_held_send_tuple();
  int          group;
  int          rounds_before;
  longint      started_before [4];
  int          held [4];
  int          old_tuple [4];
  int          new_tuple [4];
  int          wrong_isn [4];
  int          mixed [4];
  int          answered [4];
  int          opened [4];
  bit          passed;
  check_latency = 1;
  full_rate = 1;
  start_run();
  group = 3;
  rounds_before = 25;
  for (int p = 0; p < partition_count; p++) begin
    former_local[p] = local_of(p, 0);
    former_lport[p] = LPORT_BASE;
    former_remote[p] = REMOTE_ADDRESS;
    former_rport[p] = REMOTE_PORT;
    former_valid[p] = 1;
  end

  for (int p = 0; p < partition_count; p++) begin
    arm(p, 0, 64'd1 << group);
    for (int g = 0; g < group_count; g++) armed_slot[p][g] = -1;
  end
  set_ticks(50);
  for (int i = 0; i < rounds_before; i++) begin
    for (int p = 0; p < partition_count; p++) read_partition(p, ADDRESS_COUNTER);
  end
  write_addresses(NEW_LOCAL_BASE, NEW_REMOTE_ADDRESS);
  for (int i = 0; i < 10; i++) begin
    for (int p = 0; p < partition_count; p++) read_partition(p, ADDRESS_COUNTER);
  end
  set_ticks(0);
  wait_quiet(4000);
  settle(20000);

  // each SYN against its own tuple
  // Every counter read before the address writes is answered while sends are pending, and the reads go to the
  // partitions in turn, so the last round before the writes gives each partition's count of sends started
  // before them.
  passed = 1;
  for (int p = 0; p < partition_count; p++) begin
    int last_read;
    last_read = (rounds_before - 1) * partition_count + p;
    started_before[p] = (counter_reads.size() > last_read) ? counter_reads[last_read] : 0;
    held[p] = 0;
    old_tuple[p] = 0;
    new_tuple[p] = 0;
    wrong_isn[p] = 0;
    mixed[p] = 0;
    for (int c = group << 10; c < (group + 1) << 10; c++) begin
      longint      key;
      logic [255:0] word;
      bit          is_new;
      logic [31:0] other_local;
      logic [31:0] other_remote;
      key = key_of(p, c);
      if (!observed_syn.exists(key)) continue;
      word = observed_syn[key];
      is_new = word[253:230] == NEW_LOCAL_BASE[31:8];
      if (is_new) new_tuple[p]++;
      else old_tuple[p]++;
      if (longint'(word[92:62]) < started_before[p]) held[p]++;
      if (word[157:126] != isn_of_syn(p, word, word[253:222], word[221:190])) begin
        wrong_isn[p]++;
        other_local = {is_new ? LOCAL_BASE[31:8] : NEW_LOCAL_BASE[31:8], word[229:222]};
        other_remote = is_new ? REMOTE_ADDRESS : NEW_REMOTE_ADDRESS;
        if (word[157:126] == isn_of_syn(p, word, other_local, other_remote)) mixed[p]++;
      end
    end
    $display("held_send_tuple: partition %s, %0d sends started before the address writes, %0d SYNs with the old tuple and %0d with the new",
             partition_name(p), started_before[p], old_tuple[p], new_tuple[p]);
    $display("held_send_tuple: partition %s, %0d SYNs whose seq is not the ISN of their tuple, %0d of them the ISN of the other tuple",
             partition_name(p), wrong_isn[p], mixed[p]);
    expect_true(held[p] > 0,
                $sformatf("held_send_tuple: partition %s started no send before the address writes, so none was held across them",
                          partition_name(p)));
    expect_true(wrong_isn[p] == 0,
                $sformatf("held_send_tuple: partition %s, %0d SYNs held across the address writes left with a seq that is not the ISN of the tuple they carry (%0d with the ISN of the other tuple)",
                          partition_name(p), wrong_isn[p], mixed[p]));
    if (held[p] == 0 || wrong_isn[p] != 0) passed = 0;
  end

  // The far end answers the first word's SYNs of each partition at the tuple each carried. Those with the new
  // tuple must open at once; a SYN with the old tuple is answered at an address the classifier no longer takes.
  for (int p = 0; p < partition_count; p++) begin
    answered[p] = 0;
    for (int c = group << 10; c < (group << 10) + connections_per_word; c++) begin
      longint      key;
      logic [255:0] word;
      key = key_of(p, c);
      if (!observed_syn.exists(key)) continue;
      word = observed_syn[key];
      if (word[253:230] == NEW_LOCAL_BASE[31:8]) begin
        answered[p]++;
        push(segment_word(word[253:222], word[221:190], word[189:174], word[173:158], $urandom, word[157:126] + 32'd1,
                          $urandom, word[93:62], 16'd0, FLAG_SYN | FLAG_ACK, 8'($urandom)));
      end else begin
        push_expecting(segment_word(word[253:222], word[221:190], word[189:174], word[173:158], $urandom,
                                    word[157:126] + 32'd1, $urandom, word[93:62], 16'd0, FLAG_SYN | FLAG_ACK,
                                    8'($urandom)), EVENT_STRAY);
      end
    end
  end
  wait_quiet(4000);
  for (int p = 0; p < partition_count; p++) begin
    opened[p] = 0;
    for (int c = group << 10; c < (group << 10) + connections_per_word; c++) begin
      if (phase[p][c] == PHASE_OPEN) opened[p]++;
    end
    $display("held_send_tuple: partition %s, %0d of %0d SYN-ACKs to SYNs with the new tuple opened their connection",
             partition_name(p), opened[p], answered[p]);
    expect_true(opened[p] == answered[p],
                $sformatf("held_send_tuple: partition %s, %0d of %0d SYN-ACKs to SYNs with the new tuple failed their check, so those connections wait a wheel turn for a resend",
                          partition_name(p), answered[p] - opened[p], answered[p]));
    if (opened[p] != answered[p]) passed = 0;
    read_group(p, group);
    disarm(p, 0);
  end
  finish_run(passed, "held_send_tuple: a SYN's seq is not the ISN of its tuple, or its SYN-ACK did not open the connection");
endtask

// SEND RATE UNDER SILENT TRAFFIC
// A segment without ACK fails its check in every phase, so its outcome is silent and its merge slot can carry
// the head of its partition's holding queue.
function automatic logic [255:0] silent_segment(int partition, logic [63:0] busy_groups);
  int connection;
  do begin
    connection = $urandom % connection_count;
  end while (busy_groups[connection >> 10]);
  return segment_for(partition, connection, $urandom, $urandom, $urandom, {select_bit[partition], 31'($urandom)},
                     16'(1 + $urandom % 1000), FLAG_PSH);
endfunction

// Sends leave in the merge slots of the stream, REPLY_LATENCY cycles after each accept cycle, so the window
// counts the SYNs in the merge slots of the stream's slots from the 200th on. An idle slot counts like a
// segment's, since its token can carry a send.
function automatic real silent_window_rate(string name, int stream_slots, output longint count);
  longint first;
  longint last;
  longint slots;
  first = rx_segment_cycles[0] + 2 * 200 + REPLY_LATENCY;
  last = rx_segment_cycles[0] + 2 * (stream_slots - 1) + REPLY_LATENCY;
  slots = (last - first) / 2 + 1;
  count = count_between(tx_send_cycles, first, last);
  $display("silent_rate: %s, %0d SYNs in %0d slots, %.3f a slot, %.1f Mpps", name, count, slots,
           real'(count) / real'(slots), mpps(count, 2 * slots));
  return real'(count) / real'(slots);
endfunction

// The stream's first and last slots carry segments, so their admissions bound it.
task automatic silent_stream(int partition, logic [63:0] busy_groups, int stream_slots, int idle_period,
                             int idle_percent, output int idle_slots, output int idle_in_window);
  idle_slots = 0;
  idle_in_window = 0;
  recording = 1;
  for (int i = 0; i < stream_slots; i++) begin
    int p;
    bit idle;
    idle = 0;
    if (i > 0 && i < stream_slots - 1) begin
      if (idle_period > 0) idle = (i % idle_period == idle_period - 1);
      if (idle_percent > 0) idle = ($urandom % 100 < idle_percent);
    end
    if (idle) begin
      push_idle_slot();
      idle_slots++;
      if (i >= 200) idle_in_window++;
    end else begin
      p = (partition >= 0) ? partition : $urandom % partition_count;
      push_expecting(silent_segment(p, busy_groups), EVENT_CLOSED_DROP);
    end
  end
  wait_drained(10000);
  wait_quiet(2000);
  recording = 0;
endtask

// IDLE SLOTS AMONG SILENT SEGMENTS
// The hub hands each idle slot to the partition as a send token, and each silent slot can carry the head of its
// holding queue, so every slot of the stream can carry a send. The partition has 1,024 sends due for each group
// in groups, more than the stream's slots.
task automatic silent_idle_rate(int idle_period, int idle_percent, logic [63:0] groups, int stream_slots,
                                output real rate, output string name);
  longint      count;
  int          idle_in_window;
  int          idle_slots;
  start_run();
  rx_segment_cycles.delete();
  tx_send_cycles.delete();
  arm(0, 0, groups);
  for (int g = 0; g < group_count; g++) armed_slot[0][g] = -1;
  write_partition(0, ADDRESS_TICK_PERIOD, 128'd50);
  silent_stream(0, groups, stream_slots, idle_period, idle_percent, idle_slots, idle_in_window);
  if (idle_period > 0) begin
    name = $sformatf("one partition, one slot in %0d idle", idle_period);
  end else begin
    name = $sformatf("one partition, %0d%% of slots idle at random (%0d in the window)", idle_percent, idle_in_window);
  end
  rate = silent_window_rate(name, stream_slots, count);
  expect_true(rx_segment_cycles.size() == stream_slots - idle_slots
              && rx_segment_cycles[stream_slots - 1 - idle_slots] - rx_segment_cycles[0] == 2 * (stream_slots - 1),
              $sformatf("silent_rate: %s, the stream did not take one slot each", name));
  write_partition(0, ADDRESS_TICK_PERIOD, 128'd0);
  settle(20000);
  disarm(0, 0);
  expect_true(rate >= 0.95,
              $sformatf("silent_rate: %s, the partition sent %.3f SYNs a slot (%.1f Mpps), below 0.95",
                        name, rate, 595.2 * rate));
endtask

task automatic test_silent_rate();
  logic [63:0] groups;
  longint      count_one;
  longint      count_all;
  real         rate_one;
  real         rate_all;
  int          idle_slots;
  int          idle_in_window;
  real         idle_rates [3];
  string       idle_names [3];
  bit          idle_passed;
  string       idle_figures;
  check_latency = 1;
  full_rate = 1;
  start_run();

  // one partition sends and receives every segment
  groups = (64'd1 << 4) | (64'd1 << 5);
  arm(0, 0, groups);
  for (int g = 0; g < group_count; g++) armed_slot[0][g] = -1;
  write_partition(0, ADDRESS_TICK_PERIOD, 128'd50);
  silent_stream(0, groups, 1500, 0, 0, idle_slots, idle_in_window);
  rate_one = silent_window_rate("one partition", 1500, count_one);
  expect_true(rx_segment_cycles.size() == 1500 && rx_segment_cycles[1499] - rx_segment_cycles[0] == 2998,
              "silent_rate: the segments did not come one a slot");
  write_partition(0, ADDRESS_TICK_PERIOD, 128'd0);
  settle(20000);
  disarm(0, 0);

  // silent segments to every partition, each with sends pending
  start_run();
  rx_segment_cycles.delete();
  tx_send_cycles.delete();
  groups = 64'd1 << 4;
  for (int p = 0; p < partition_count; p++) begin
    arm(p, 0, groups);
    for (int g = 0; g < group_count; g++) armed_slot[p][g] = -1;
  end
  set_ticks(50);
  silent_stream(-1, groups, 1500, 0, 0, idle_slots, idle_in_window);
  rate_all = silent_window_rate("four partitions", 1500, count_all);
  expect_true(rx_segment_cycles.size() == 1500 && rx_segment_cycles[1499] - rx_segment_cycles[0] == 2998,
              "silent_rate: the segments did not come one a slot");
  set_ticks(0);
  settle(20000);
  for (int p = 0; p < partition_count; p++) disarm(p, 0);

  // one partition with idle slots among its silent segments
  // A random pattern's figure varies with the draw, so its stream is longer.
  silent_idle_rate(2, 0, (64'd1 << 4) | (64'd1 << 5), 1500, idle_rates[0], idle_names[0]);
  silent_idle_rate(8, 0, (64'd1 << 4) | (64'd1 << 5), 1500, idle_rates[1], idle_names[1]);
  silent_idle_rate(0, 10, 64'hf << 4, 3500, idle_rates[2], idle_names[2]);
  idle_passed = 1;
  idle_figures = "";
  foreach (idle_rates[i]) begin
    if (idle_rates[i] < 0.95) idle_passed = 0;
    idle_figures = {idle_figures, $sformatf(", %.3f with %s", idle_rates[i], idle_names[i])};
  end

  expect_true(rate_one >= 0.95,
              $sformatf("silent_rate: one partition under silent traffic sent %.3f SYNs a slot (%.1f Mpps), below 0.95",
                        rate_one, 595.2 * rate_one));
  expect_true(rate_all >= 0.95,
              $sformatf("silent_rate: four partitions under silent traffic sent %.3f SYNs a slot (%.1f Mpps), below 0.95",
                        rate_all, 595.2 * rate_all));
  finish_run(rate_one >= 0.95 && rate_all >= 0.95 && idle_passed,
             $sformatf("silent_rate: SYNs a slot under silent traffic %.3f with one partition, %.3f with four%s, one a slot is 595.2 Mpps",
                       rate_one, rate_all, idle_figures));
endtask

// TICK PERIOD AFTER WHEEL AND BITMAP WRITES
// The tick period write carries the model's visit, so the model reads the slot and the words as every earlier
// write left them, which is what the first tick must see.
task automatic start_ticks(int partition, int period, logic [63:0] mask);
  rx_item_t item;
  item = plain_item(config_word(1, TARGET_PARTITION + partition, take_tag(), 16'(ADDRESS_TICK_PERIOD), 128'(period)));
  item.action = ACTION_VISIT;
  item.action_partition = partition;
  item.action_mask = mask;
  rx_queue.push_back(item);
  for (int g = 0; g < group_count; g++) begin
    if (mask[g]) armed_slot[partition][g] = 0;
  end
endtask

// A wheel turn at period 1 is at least 256 cycles, so a first SYN later than that came from a later read of
// slot 0 than the first.
task automatic first_tick_sends(string name, int partition, logic [63:0] mask, int between);
  longint delay;
  longint start;
  tx_send_cycles.delete();
  recording = 1;
  write_partition(partition, ADDRESS_WHEEL + 0, {64'd0, mask});
  for (int i = 0; i < between; i++) read_config(TARGET_TOP, i % 4);
  start_ticks(partition, 1, mask);
  start = cycle;
  while (tx_send_cycles.size() == 0) begin
    if (cycle - start > 4000) abort($sformatf("tick_order: %s, no SYN left within 4,000 cycles", name));
    @(negedge clk);
  end
  delay = tx_send_cycles[0] - action_cycle;
  $display("tick_order: %s, first SYN %0d cycles after the tick period write", name, delay);
  expect_true(delay < 256,
              $sformatf("tick_order: %s, the first SYN left %0d cycles after the tick period write, a wheel turn late: the first tick did not read slot 0 as the wheel write left it",
                        name, delay));
  settle(20000);
  recording = 0;
  write_partition(partition, ADDRESS_TICK_PERIOD, 128'd0);
  wait_quiet(2000);
endtask

task automatic test_tick_order();
  int partition;
  int group;
  check_latency = 1;
  full_rate = 1;
  start_run();

  // wheel slot then tick period, in consecutive slots and with four descriptors between
  first_tick_sends("wheel write in the slot before", 1, (64'd1 << 8) | (64'd1 << 9), 0);
  first_tick_sends("wheel write four descriptors before", 3, (64'd1 << 8) | (64'd1 << 9), 4);

  // bitmap word then tick period, in consecutive slots
  partition = 2;
  group = 6;
  write_partition(partition, ADDRESS_WHEEL + 0, {64'd0, 64'd1 << group});
  wait_quiet(4000);
  unexpected_syns = 0;
  write_word(partition, group * 16, phase_word(PHASE_OPEN));
  start_ticks(partition, 1, 64'd1 << group);
  begin
    longint start;
    start = cycle;
    while (!(receive_idle() && expected.size() == 0 && required_sends_pending == 0)) begin
      if (cycle - start > 20000) abort("tick_order: the visit's sends never left");
      @(negedge clk);
    end
  end
  wait_cycles(400);
  read_timeouts(partition);
  wait_quiet(2000);
  $display("tick_order: word written OPEN before the tick period, %0d SYNs for it and %0d of 64 timeouts missing",
           unexpected_syns, timeout_pending[partition]);
  expect_true(unexpected_syns == 0 && timeout_pending[partition] == 0,
              $sformatf("tick_order: the first visit read the word written OPEN in the slot before the tick period write as it was before (%0d SYNs sent, %0d of 64 timeouts missing)",
                        unexpected_syns, timeout_pending[partition]));
  // The model then reads the word back as the visit should have left it.
  timeout_pending[partition] = 0;
  read_group(partition, group);
  write_partition(partition, ADDRESS_TICK_PERIOD, 128'd0);
  wait_quiet(2000);
  finish_run(1, "");
endtask

// HELD SENDS UNDER A BUSY SCANNER
// Every wheel slot marks one group and the tick period is 8 cycles, far shorter than a group's visit, so a tick
// is always held and the scanner always has a send to offer. Receive stays idle, so every slot is a token. The
// sends that the scanner put in the holding queue must still leave while the scan goes on: every announced item
// leaves exactly once (interface specification, Sends, tokens and the holding queue), and the run holds each
// send to a wait of HELD_WAIT_BOUND cycles.
`ifdef CEE_QUEUE_DEPTH
localparam int HELD_QUEUE_DEPTH = `CEE_QUEUE_DEPTH;
`else
localparam int HELD_QUEUE_DEPTH = 4;
`endif
localparam int HELD_WAIT_WINDOW = 20000;
localparam int HELD_WAIT_BOUND = 1024;    // 512 slots, 128 tokens of each partition

// Expectations of the groups that the scan never reached before the ticks stopped. Groups are visited in
// order, so those after the last group with a SYN were never reached.
function automatic int drop_unvisited_groups(int partition);
  int first_unvisited;
  first_unvisited = 0;
  for (int c = 0; c < connection_count; c++) begin
    if (observed_syn.exists(key_of(partition, c))) first_unvisited = (c >> 10) + 1;
  end
  for (int c = first_unvisited << 10; c < connection_count; c++) begin
    longint key;
    key = key_of(partition, c);
    if (send_wanted.exists(key)) begin
      if (!send_optional[key]) required_sends_pending--;
      sends_outstanding[partition]--;
      send_wanted.delete(key);
      send_kind_of.delete(key);
      send_optional.delete(key);
      phase[partition][c] = PHASE_CLOSED;
    end
  end
  return first_unvisited;
endfunction

task automatic test_held_send_wait();
  longint left_cycle [longint];   // partition * 2^31 + counter
  longint highest [4];
  longint window_end;
  longint last_syn_cycle;
  int     seen_before;
  int     first_unvisited [4];
  bit     passed;
  check_latency = 1;
  full_rate = 1;
  start_run();

  // slot s marks group s mod 64 in every partition
  for (int p = 0; p < partition_count; p++) begin
    for (int s = 0; s < slot_count; s++) begin
      write_partition(p, ADDRESS_WHEEL + s, {64'd0, 64'd1 << (s % 64)});
    end
  end
  wait_quiet(8000);

  // The model takes every group's sends at the tick period write and drops those of the groups never reached.
  for (int p = 0; p < partition_count; p++) begin
    start_ticks(p, 8, '1);
    for (int g = 0; g < group_count; g++) armed_slot[p][g] = -1;
  end

  // SYNs that leave in the window
  // Sampled between edges, a SYN with tx_valid and tx_ready leaves at the next edge.
  for (int p = 0; p < partition_count; p++) highest[p] = -1;
  repeat (HELD_WAIT_WINDOW) begin
    @(negedge clk);
    if (tx_valid && tx_ready && tx_data[255:254] == 2'd0 && tx_data[13:8] == FLAG_SYN) begin
      int     p;
      longint counter;
      longint key;
      p = int'(tx_data[229:228]);
      counter = longint'(tx_data[92:62]);
      key = longint'(p) * 64'h8000_0000 + counter;
      expect_true(!left_cycle.exists(key),
                  $sformatf("held_send_wait: partition %s sent counter %0d twice", partition_name(p), counter));
      left_cycle[key] = cycle + 1;
      if (counter > highest[p]) highest[p] = counter;
    end
  end
  window_end = cycle + 1;

  // counters and waits
  // A send's wait is the time from the first SYN with a higher counter to its own SYN. A counter still
  // missing at the end of the window has waited at least since then, and is allowed only while it can still be
  // queued or in the lane: at most QUEUE_DEPTH + 8 of them, none waiting longer than the bound. Counters are
  // taken from the value after reset, so a first send that never left counts as missing too.
  passed = 1;
  for (int p = 0; p < partition_count; p++) begin
    longint earliest_later;
    longint longest;
    longint longest_counter;
    bit     longest_missing;
    int     count;
    int     missing;
    int     recent;
    longint missing_values [$];
    string  missing_text;
    earliest_later = -1;
    longest = 0;
    longest_counter = -1;
    longest_missing = 0;
    count = 0;
    missing = 0;
    recent = 0;
    for (longint v = highest[p]; v >= counter_base[p]; v--) begin
      longint key;
      longint waited;
      key = longint'(p) * 64'h8000_0000 + v;
      if (left_cycle.exists(key)) begin
        count++;
        if (earliest_later >= 0 && left_cycle[key] - earliest_later > longest) begin
          longest = left_cycle[key] - earliest_later;
          longest_counter = v;
          longest_missing = 0;
        end
        if (earliest_later < 0 || left_cycle[key] < earliest_later) earliest_later = left_cycle[key];
      end else begin
        missing++;
        waited = window_end - earliest_later;
        if (waited <= HELD_WAIT_BOUND) recent++;
        if (waited >= longest) begin
          longest = waited;
          longest_counter = v;
          longest_missing = 1;
        end
        missing_values.push_front(v);
      end
    end
    missing_text = "";
    foreach (missing_values[i]) begin
      if (i < 12) missing_text = $sformatf("%s %0d", missing_text, missing_values[i]);
      else if (i == 12) missing_text = {missing_text, " ..."};
    end
    $display("held_send_wait: partition %s, %0d SYNs, counters %0d to %0d, %0d missing at the end of the window (%0d of them within the bound)%s%s",
             partition_name(p), count, counter_base[p], highest[p], missing, recent, missing != 0 ? string'(":") : string'(""),
             missing_text);
    $display("held_send_wait: partition %s, longest wait %0d cycles (counter %0d%s), bound %0d cycles",
             partition_name(p), longest, longest_counter,
             longest_missing ? string'(", not sent by the end of the window") : string'(""), HELD_WAIT_BOUND);
    expect_true(count > 1024,
                $sformatf("held_send_wait: partition %s sent %0d SYNs in the window, not more than one group, so the scan did not stay busy",
                          partition_name(p), count));
    expect_true(missing == recent && missing <= HELD_QUEUE_DEPTH + 8,
                $sformatf("held_send_wait: partition %s, %0d counters below %0d never left in %0d cycles of a busy scan, %0d of them waiting longer than %0d cycles (%0d may still be queued)",
                          partition_name(p), missing, highest[p], HELD_WAIT_WINDOW, missing - recent, HELD_WAIT_BOUND,
                          HELD_QUEUE_DEPTH + 8));
    expect_true(longest <= HELD_WAIT_BOUND,
                $sformatf("held_send_wait: partition %s, a send waited %0d cycles (counter %0d), the bound is %0d",
                          partition_name(p), longest, longest_counter, HELD_WAIT_BOUND));
    if (count <= 1024 || missing != recent || missing > HELD_QUEUE_DEPTH + 8 || longest > HELD_WAIT_BOUND) passed = 0;
  end

  // stop the scan and let every send leave
  // The scan in progress finishes its slot, and the held sends may leave only then.
  set_ticks(0);
  last_syn_cycle = cycle;
  seen_before = sends_seen[0] + sends_seen[1] + sends_seen[2] + sends_seen[3];
  while (!(receive_idle() && expected.size() == 0 && cycle - last_syn_cycle > 2000)) begin
    int seen;
    if (cycle - window_end > 30000) abort("held_send_wait: SYNs still leaving 30,000 cycles after the ticks stopped");
    @(negedge clk);
    seen = sends_seen[0] + sends_seen[1] + sends_seen[2] + sends_seen[3];
    if (seen != seen_before) last_syn_cycle = cycle;
    seen_before = seen;
  end

  // The last visited group must read SYN_SENT and the next CLOSED.
  for (int p = 0; p < partition_count; p++) begin
    first_unvisited[p] = drop_unvisited_groups(p);
    $display("held_send_wait: partition %s visited groups 0 to %0d", partition_name(p), first_unvisited[p] - 1);
    expect_true(first_unvisited[p] > 1,
                $sformatf("held_send_wait: partition %s visited %0d groups", partition_name(p), first_unvisited[p]));
    if (first_unvisited[p] > 0) read_group(p, first_unvisited[p] - 1);
    if (first_unvisited[p] < group_count) read_group(p, first_unvisited[p]);
  end
  wait_quiet(4000);
  finish_run(passed, "held_send_wait: a send waited past the bound while the scanner stayed busy");
endtask

// RUN SELECTION
int selected_test;

function automatic int test_number(string name);
  case (name)
    "workload": return 1;
    "latency": return 2;
    "send_alone": return 3;
    "silent_mix": return 4;
    "backpressure": return 5;
    "long_backpressure": return 6;
    "key_change": return 7;
    "lost_segments": return 8;
    "counters": return 9;
    "reset": return 10;
    "scan_race": return 11;
    "token_race": return 12;
    "held_send_tuple": return 13;
    "silent_rate": return 14;
    "tick_order": return 15;
    "held_send_wait": return 16;
    default: return 0;
  endcase
endfunction

// The bench state that a test leaves behind and the next test of the run must not see. The engine's reset
// at the next test's start clears the model.
task automatic start_next_test();
  run_position++;
  checks_before = checks;
  errors_before = errors;
  cycle_limit = cycle + 80000;
  check_latency = 0;
  full_rate = 0;
  recording = 0;
  stray_percent = 0;
  last_generated_key = -1;
  for (int id = 0; id < 8; id++) pool[id].delete();
  rx_segment_cycles.delete();
  tx_reply_cycles.delete();
  tx_send_cycles.delete();
  observed_counter.delete();
  observed_syn.delete();
  counter_reads.delete();
  unexpected_syns = 0;
  reply_latency_min = 1 << 30;
  reply_latency_max = 0;
  for (int p = 0; p < partition_count; p++) begin
    partition_latency_min[p] = 1 << 30;
    partition_latency_max[p] = 0;
  end
  back_to_back = 0;
  lost_at_reset = 0;
  lost_after_reset = 0;
  reset_accesses_served = 0;
  highest_word_seen = -1;
  race_partition = -1;
  race_group = -1;
  for (int e = 0; e < receive_event_count; e++) event_tally[e] = 0;
  $display("test %s from cycle %0d", run_tests[run_position], cycle);
  selected_test = test_number(run_tests[run_position]);
endtask

initial begin
  selected_test = 0;
  partition_count = 4;
  group_count = 64;
  words_per_group = 16;
  connections_per_word = 64;
  bank_count = 4;
  phase_count = 4;
  variant_count = 9;
  hash_message_words = 5;
  hash_final_rounds = 3;
  slot_count = 256;
  counter_count = 256;
  connection_count = 65536;
  receive_event_count = 12;
  transmit_event_count = 5;
  cycle = 0;
  errors = 0;
  checks = 0;
  first_error = "";
  check_latency = 0;
  full_rate = 0;
  reset_applied = 0;
  finishing = 0;
  presenting = 0;
  reset_access_armed = 0;
  offer_at_release = 0;
  reset_accesses_served = 0;
  next_tag = 0;
  last_generated_key = -1;
  stray_percent = 0;
  recording = 0;
  reply_latency_min = 1 << 30;
  reply_latency_max = 0;
  for (int p = 0; p < partition_count; p++) begin
    partition_latency_min[p] = 1 << 30;
    partition_latency_max[p] = 0;
  end
  back_to_back = 0;
  lost_at_reset = 0;
  lost_after_reset = 0;
  previous_rx_ready = 0;
  previous_rst_n = 1;
  epoch_ready_seen = 0;
  epoch_parity = 0;
  idle_warned = 0;
  reset_start_cycle = -10;
  last_low_cycle = -10;
  quiet_warned = 0;
  highest_word_seen = -1;
  race_partition = -1;
  race_group = -1;
  for (int e = 0; e < receive_event_count; e++) event_tally[e] = 0;
  reset_model();
  rst_n = 0;
  rx_valid = 0;
  rx_data = 0;
  tx_ready = 1;
  cycle_limit = 80000;

  if (!$value$plusargs("test=%s", test_name)) begin
    test_name = "workload";
  end
  check_hash_vectors();

  // tests named in the run, separated by commas
  run_tests.delete();
  run_position = 0;
  checks_before = 0;
  errors_before = 0;
  unexpected_syns = 0;
  action_cycle = -1;
  begin
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  end
  foreach (run_tests[i]) begin
    if (test_number(run_tests[i]) == 0) abort($sformatf("no test named %s", run_tests[i]));
  end
  selected_test = test_number(run_tests[0]);
end

// Each test runs from its own process, which keeps the generated model in pieces that compile in parallel.
initial begin
  wait (selected_test == 1);
  test_workload();
end

initial begin
  wait (selected_test == 2);
  test_latency();
end

initial begin
  wait (selected_test == 3);
  test_send_alone();
end

initial begin
  wait (selected_test == 4);
  test_silent_mix();
end

initial begin
  wait (selected_test == 5);
  test_backpressure();
end

initial begin
  wait (selected_test == 6);
  test_long_backpressure();
end

initial begin
  wait (selected_test == 7);
  test_key_change();
end

initial begin
  wait (selected_test == 8);
  test_lost_segments();
end

initial begin
  wait (selected_test == 9);
  test_counters();
end

initial begin
  wait (selected_test == 10);
  test_reset();
end

initial begin
  wait (selected_test == 11);
  test_scan_race();
end

initial begin
  wait (selected_test == 12);
  test_token_race();
end

initial begin
  wait (selected_test == 13);
  test_held_send_tuple();
end

initial begin
  wait (selected_test == 14);
  test_silent_rate();
end

initial begin
  wait (selected_test == 15);
  test_tick_order();
end

initial begin
  wait (selected_test == 16);
  test_held_send_wait();
end
