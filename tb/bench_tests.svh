string test_name = "workload";
realtime watchdog_ns = 1500000.0;
int fc_figure = -1;
int replay_figure = -1;

function automatic int divide_up(input longint numerator, input longint denominator);
  return int'((numerator + denominator - 1) / denominator);
endfunction

// idle levels once a reset has acted
task automatic check_idle_outputs(input string when);
  int strobe_edges [2];
  strobe_edges[0] = die[0].edges;
  strobe_edges[1] = die[1].edges;
  repeat (6) begin
    @(negedge tx_clk);
    if ({tx_ctl, tx_data} != WORD_IDL)
      bench_fail($sformatf("%s: transmit lane carries 0x%05x, not IDL", when, {tx_ctl, tx_data}));
  end
  repeat (3) @(posedge flash_clk);
  if (die[0].edges == strobe_edges[0] || die[1].edges == strobe_edges[1])
    bench_fail($sformatf("%s: a strobe is not running", when));
  if ({fa_ce_n, fa_cle, fa_ale, fa_we_n, fa_re_n} != 5'b10011 || {fb_ce_n, fb_cle, fb_ale, fb_we_n, fb_re_n} != 5'b10011)
    bench_fail($sformatf("%s: flash controls A %b B %b, not idle", when, {fa_ce_n, fa_cle, fa_ale, fa_we_n, fa_re_n},
                         {fb_ce_n, fb_cle, fb_ale, fb_we_n, fb_re_n}));
  if (fa_wp_n !== 0 || fb_wp_n !== 0)
    bench_fail($sformatf("%s: wp_n A %b B %b, not low", when, fa_wp_n, fb_wp_n));
  #(2.0);
  if (!die[0].drive && fa_dq !== die[0].probe || !die[1].drive && fb_dq !== die[1].probe)
    bench_fail($sformatf("%s: the card drives dq", when));
endtask

// release rst_n with the given word on the lane in the first link cycle after it rises
task automatic release_reset(input link_word first_word);
  host_manual = 1;
  @(negedge rx_clk);
  {rx_ctl, rx_data} = first_word;
  #(1.3);
  rst_n = 1;
  repeat (6) begin
    @(negedge rx_clk);
    {rx_ctl, rx_data} = WORD_IDL;
  end
  #(1.0);
  host_manual = 0;
endtask

task automatic power_up(input link_word first_word);
  #(260.0);
  check_idle_outputs("rst_n low");
  die_active = 1;
  receive_enable = 1;
  release_reset(first_word);
endtask

task automatic link_start();
  flow_request();
  wait_credit();
endtask

task automatic enable_writes();
  reg_write(REG_CONTROL, 16'h0001);
endtask

task automatic wait_blocks_sent(input task_entry entry, input int blocks);
  int limit = link_cycle + 40000;
  while (entry.blocks_sent < blocks && link_cycle < limit)
    @(posedge rx_clk);
  if (entry.blocks_sent < blocks)
    bench_fail($sformatf("tag %0d reached only %0d blocks", entry.tag, entry.blocks_sent));
endtask

task automatic wait_mid_data();
  int limit = link_cycle + 40000;
  while (!(sending_data && sending.size() > 20) && link_cycle < limit)
    @(posedge rx_clk);
endtask

// the RESET write goes out right behind a data packet
task automatic reset_write(input int bits, input int silent_after, output int eop_cycle);
  host_packet packet = new;
  int limit;
  void'(model.register_access(1, REG_RESET, bits));
  register_packet(packet.words, 1, REG_RESET, bits);
  packet.marker = 1;
  packet.silent_after = silent_after;
  marked_eop_cycle = 0;
  wait_mid_data();
  packet_queue.push_back(packet);
  reset_run_from = link_cycle;
  reset_run_until = 32'h7fff_ffff;
  limit = link_cycle + 2000;
  while (marked_eop_cycle == 0 && link_cycle < limit)
    @(posedge rx_clk);
  eop_cycle = marked_eop_cycle;
  reset_run_until = eop_cycle + 70;
endtask

// the RESET write goes out at once, ahead of any data packet
task automatic reset_now(input int bits, input int silent_after, output int eop_cycle);
  host_packet packet = new;
  int limit;
  void'(model.register_access(1, REG_RESET, bits));
  register_packet(packet.words, 1, REG_RESET, bits);
  packet.marker = 1;
  packet.silent_after = silent_after;
  marked_eop_cycle = 0;
  packet_queue.push_back(packet);
  reset_run_from = link_cycle;
  reset_run_until = 32'h7fff_ffff;
  limit = link_cycle + 2000;
  while (marked_eop_cycle == 0 && link_cycle < limit)
    @(posedge rx_clk);
  eop_cycle = marked_eop_cycle;
  reset_run_until = eop_cycle + 70;
endtask

task automatic wait_limit(input int limit_value, input string what);
  int limit = link_cycle + 3000;
  while (!(credit_known && credit_limit == (limit_value & 255)) && link_cycle < limit)
    @(posedge rx_clk);
  if (!(credit_known && credit_limit == (limit_value & 255)))
    bench_fail($sformatf("%s: limit %0d, expected FCG(%0d)", what, credit_limit, limit_value & 255));
endtask

// the reply to a new FCR, taken as the first FCG after it
task automatic request_limit(output int limit_value);
  int earlier = fcg_count;
  int limit = link_cycle + 2000;
  flow_request();
  while (fcg_count == earlier && link_cycle < limit)
    @(posedge rx_clk);
  limit_value = credit_limit;
endtask

task automatic read_figures();
  int blocks = read_sop_cycles.size();
  longint span;
  if (blocks < 16) begin
    bench_fail($sformatf("read stream measured over %0d blocks", blocks));
    return;
  end
  span = read_eop_cycles[blocks - 1] - read_sop_cycles[0] + 1;
  $display("read stream: %0d blocks from link cycle %0d to %0d", blocks, read_sop_cycles[0], read_eop_cycles[blocks - 1]);
  $display("FIGURE read_cycles_per_block %0d", divide_up(span - 5 * blocks, blocks));
  $display("FIGURE read_pad_cycles_per_block %0d", divide_up(span, blocks));
endtask

task automatic write_figures();
  int blocks = data_sop_cycles.size();
  longint span;
  if (blocks < 16 || data_eop_cycles.size() != blocks) begin
    bench_fail($sformatf("write stream measured over %0d blocks", blocks));
    return;
  end
  span = data_eop_cycles[blocks - 1] - data_sop_cycles[0] + 1;
  $display("write stream: %0d blocks from link cycle %0d to %0d, %0d cycles held off by credit", blocks,
           data_sop_cycles[0], data_eop_cycles[blocks - 1], credit_stall_cycles);
  $display("FIGURE write_cycles_per_block %0d", divide_up(span - 5 * blocks, blocks));
  $display("FIGURE write_pad_cycles_per_block %0d", divide_up(span, blocks));
endtask

// sustained write, both ports busy
task automatic run_workload();
  task_entry first;
  task_entry second;
  link_start();
  enable_writes();
  measure_writes = 1;
  command(1, 1, 32'h0000_1000, 16, first);
  command(1, 2, 32'h0000_2000, 16, second);
  wait_finished(first, 60000);
  wait_finished(second, 60000);
  measure_writes = 0;
  if (store.programs[0] == 0 || store.programs[1] == 0)
    bench_fail($sformatf("sustained write programmed %0d blocks on port A and %0d on port B", store.programs[0],
                         store.programs[1]));
  write_figures();
endtask

task automatic run_read();
  task_entry first;
  task_entry second;
  die_delay_ns = 4.0;
  link_start();
  measure_reads = 1;
  command(2, 1, 32'h0000_3000, 16, first);
  command(2, 2, 32'h0000_3100, 16, second);
  wait_finished(first, 60000);
  wait_finished(second, 60000);
  measure_reads = 0;
  if (store.reads[0] == 0 || store.reads[1] == 0)
    bench_fail($sformatf("sustained read used port A %0d times and port B %0d times", store.reads[0], store.reads[1]));
  read_figures();
endtask

task automatic wait_unacked(input int count);
  int limit = link_cycle + 20000;
  while (card_unacked.size() < count && link_cycle < limit)
    @(posedge rx_clk);
  if (card_unacked.size() < count)
    bench_fail($sformatf("card sent %0d of %0d data packets", card_unacked.size(), count));
endtask

task automatic wait_replay();
  int limit;
  wait_sent();
  limit = link_cycle + 3000;
  while (replay_watch && link_cycle < limit)
    @(posedge rx_clk);
  if (replay_watch) begin
    bench_fail($sformatf("no replay after NAK(%0d)", replay_seq));
    replay_watch = 0;
  end
endtask

task automatic wait_response(input int earlier);
  int limit = link_cycle + 1500;
  while (model.responses == earlier && link_cycle < limit)
    @(posedge rx_clk);
  if (model.responses == earlier)
    bench_fail("no response to a bad packet");
endtask

task automatic send_bad(input word_list words, input bit answered);
  int earlier = model.responses;
  send_words(words);
  wait_sent();
  if (answered)
    wait_response(earlier);
  else
    wait_cycles(200);
endtask

// each bit alone, the model checks that only it clears
task automatic clear_status_bits(input int bits);
  int value;
  reg_read(REG_STATUS, value);
  for (int b = 0; b < 8; b++)
    if (bits[b]) begin
      reg_write(REG_STATUS, 1 << b);
      reg_read(REG_STATUS, value);
      if (value[b])
        bench_fail($sformatf("STATUS 0x%04x after clearing bit %0d", value, b));
    end
endtask

// flow control, retry and malformed packets
task automatic run_link();
  task_entry entry;
  task_entry second;
  word_list words;
  logic [15:0] body [$];
  int value;
  link_start();
  enable_writes();

  // flow-control reply on an idle lane, at several phases
  measure_fc = 1;
  for (int i = 0; i < 8; i++) begin
    wait_tx_quiet(20);
    wait_cycles(i);
    flow_request();
    wait_cycles(30);
  end
  measure_fc = 0;
  fc_figure = fc_worst;

  // full replay window, an ACK outside it, then NAK on an idle lane
  hold_acks = 1;
  command(2, 1, 32'h0000_4000, 8, entry);
  wait_unacked(4);
  wait_tx_quiet(40);
  if (card_unacked.size() != 4)
    bench_fail($sformatf("%0d card data packets unacknowledged, expected 4", card_unacked.size()));
  send_symbol(CODE_ACK, (card_unacked[3] + 2) % 8);
  wait_cycles(30);
  replay_measured = 1;
  send_symbol(CODE_NAK, card_unacked[0]);
  wait_replay();
  wait_tx_quiet(40);
  send_symbol(CODE_NAK, card_unacked[2]);
  wait_replay();
  wait_tx_quiet(40);
  send_symbol(CODE_NAK, card_unacked[card_unacked.size() - 1]);
  wait_replay();
  wait_tx_quiet(40);
  replay_measured = 0;
  replay_figure = replay_worst;
  hold_acks = 0;
  send_symbol(CODE_ACK, card_unacked[card_unacked.size() - 1]);
  wait_finished(entry, 20000);

  // retry while the card is inside a packet
  hold_acks = 1;
  command(2, 2, 32'h0000_4100, 8, entry);
  begin
    int limit = link_cycle + 20000;
    while (!(card_unacked.size() == 2 && receiving && link_cycle - receive_sop_cycle > 60) && link_cycle < limit)
      @(posedge rx_clk);
  end
  send_symbol(CODE_NAK, card_unacked[0]);
  wait_replay();
  hold_acks = 0;
  send_symbol(CODE_ACK, card_unacked[card_unacked.size() - 1]);
  wait_finished(entry, 20000);

  // NAK and ACK in consecutive cycles while the card is inside a packet
  hold_acks = 1;
  command(2, 7, 32'h0000_4200, 6, entry);
  begin
    int limit = link_cycle + 20000;
    while (!(card_unacked.size() == 2 && receiving && link_cycle - receive_sop_cycle > 60) && link_cycle < limit)
      @(posedge rx_clk);
  end
  send_symbol(CODE_NAK, card_unacked[0]);
  send_symbol(CODE_ACK, card_unacked[1]);
  wait_replay();
  hold_acks = 0;
  send_symbol(CODE_ACK, card_unacked[card_unacked.size() - 1]);
  wait_finished(entry, 20000);

  // a burst of retry symbols on a full window
  hold_acks = 1;
  command(2, 8, 32'h0000_4300, 6, entry);
  wait_unacked(4);
  wait_tx_quiet(40);
  send_symbol(CODE_ACK, (card_unacked[3] + 2) % 8);
  wait_cycles(30);
  send_symbol(CODE_NAK, card_unacked[0]);
  send_symbol(CODE_NAK, card_unacked[2]);
  send_symbol(CODE_NAK, card_unacked[3]);
  send_symbol(CODE_ACK, card_unacked[3]);
  wait_sent();
  wait_tx_quiet(40);
  replay_watch = 0;
  hold_acks = 0;
  if (card_unacked.size() != 0)
    send_symbol(CODE_ACK, card_unacked[card_unacked.size() - 1]);
  wait_finished(entry, 20000);

  // a read completes with its packets unacknowledged, and a later retry still resends them
  hold_acks = 1;
  command(2, 9, 32'h0000_4400, 3, entry);
  wait_state(entry, TASK_DONE, 20000);
  wait_tx_quiet(40);
  if (card_unacked.size() != 3)
    bench_fail($sformatf("%0d data packets unacknowledged after COMPLETE, expected 3", card_unacked.size()));
  else begin
    int earlier = card_packets;
    send_symbol(CODE_NAK, card_unacked[0]);
    wait_replay();
    wait_tx_quiet(40);
    if (card_packets - earlier != 3)
      bench_fail($sformatf("%0d data packets resent after COMPLETE, expected 3", card_packets - earlier));
  end
  hold_acks = 0;
  if (card_unacked.size() != 0)
    send_symbol(CODE_ACK, card_unacked[card_unacked.size() - 1]);
  wait_tx_quiet(40);

  // IDL, FCR, ACK and NAK inside host packets
  symbols_inside = 1;
  idle_spacing = 37;
  command(1, 10, 32'h0000_4500, 6, entry);
  command(2, 11, 32'h0000_4600, 8, second);
  begin
    int limit = link_cycle + 20000;
    while (!(sending_data && sending.size() > 100) && link_cycle < limit)
      @(posedge rx_clk);
    flow_request();
    hold_acks = 1;
    while (!(card_unacked.size() >= 2 && sending_data && sending.size() > 100) && link_cycle < limit)
      @(posedge rx_clk);
    send_symbol(CODE_NAK, card_unacked[0]);
    wait_replay();
    hold_acks = 0;
    if (card_unacked.size() != 0)
      send_symbol(CODE_ACK, card_unacked[card_unacked.size() - 1]);
  end
  wait_finished(entry, 30000);
  wait_finished(second, 30000);
  idle_spacing = 1;
  reg_write(REG_SCRATCH, 16'h5AA5);
  reg_check(REG_SCRATCH, 16'h5AA5);
  command(2, 12, 32'h0000_4500, 2, entry);
  wait_finished(entry, 20000);
  idle_spacing = 0;
  symbols_inside = 0;

  // register writes back to back while a read packet holds the transmit lane
  command(2, 13, 32'h0000_4700, 6, entry);
  begin
    register_request burst [12];
    int limit = link_cycle + 20000;
    int refused;
    int kept = -1;
    string pattern = "";
    while (!(receiving && receive_type == TYPE_DATA) && link_cycle < limit)
      @(posedge rx_clk);
    pace_requests = 0;
    for (int i = 0; i < 12; i++) begin
      word_list burst_words;
      burst[i] = model.register_access(1, REG_SCRATCH, 16'h2000 + i);
      register_packet(burst_words, 1, REG_SCRATCH, 16'h2000 + i);
      send_words(burst_words, burst[i]);
    end
    wait_sent();
    pace_requests = 1;
    wait_finished(entry, 20000);
    wait_tx_quiet(100);
    refused = model.settle_refusals();
    for (int i = 0; i < 12; i++) begin
      if (!burst[i].refused)
        kept = i;
      pattern = {pattern, burst[i].refused ? "r" : burst[i].refusable ? "a" : "-"};
    end
    $display("%0d of 12 register writes sent back to back were refused (%s: r refused, a answered though four waited), %0d ERROR 1 responses for them",
             refused, pattern, model.refusal_errors);
    model.malformed_sent(0, refused);
    model.scratch = kept >= 0 ? 16'h2000 + kept : 16'h5AA5;
    reg_check(REG_SCRATCH, model.scratch);
  end

  // bad host data packets, each answered by one NAK and a replay
  fault_plan[2] = FAULT_CRC;
  fault_plan[5] = FAULT_SHORT;
  fault_plan[7] = FAULT_RESERVED;
  fault_plan[9] = FAULT_CUT;
  fault_plan[11] = FAULT_SEQUENCE;
  command(1, 3, 32'h0000_5000, 12, entry);
  wait_finished(entry, 30000);
  if (naks_seen != 5)
    bench_fail($sformatf("card sent %0d NAKs for 4 bad data packets and one out of sequence", naks_seen));

  // bad command and register packets
  words.delete();
  command_packet(words, 1, 4, 32'h0000_5100, 1);
  words[5] = words[5] ^ 17'h00100;
  model.crc_error_sent();
  model.error1_expected++;
  send_bad(words, 1);

  words.delete();
  register_packet(words, 2, REG_ID, 0);
  words[3] = words[3] ^ 17'h08000;
  model.crc_error_sent();
  model.error1_expected++;
  send_bad(words, 1);

  words.delete();
  body = '{16'h1004, 16'h0000, 16'h5100};
  frame(words, TYPE_CMD, body);
  model.malformed_sent(1, 1);
  model.error1_expected++;
  send_bad(words, 1);

  words.delete();
  body = '{16'h2009, 16'h0000, 16'h0000};
  frame(words, TYPE_REG, body);
  model.malformed_sent(1, 1);
  model.error1_expected++;
  send_bad(words, 1);

  words.delete();
  register_packet(words, 3, REG_SCRATCH, 16'h1111);
  model.malformed_sent(0, 1);
  model.error1_expected++;
  send_bad(words, 1);

  // a SOP inside a register packet starts the next one
  words.delete();
  words.push_back(symbol(CODE_SOP, TYPE_REG));
  words.push_back({1'b0, 16'h1009});
  register_packet(words, 1, REG_SCRATCH, 16'h00C3);
  model.malformed_sent(1, 1);
  model.error1_expected++;
  void'(model.register_access(1, REG_SCRATCH, 16'h00C3));
  send_bad(words, 1);
  wait_cycles(100);
  reg_check(REG_SCRATCH, 16'h00C3);

  // reserved symbols between packets are ignored but counted
  words.delete();
  words.push_back(symbol(9, 0));
  words.push_back(symbol(15, 12'h123));
  model.reserved_symbols_sent(2);
  send_bad(words, 0);

  // a reserved symbol inside a register packet
  words.delete();
  words.push_back(symbol(CODE_SOP, TYPE_REG));
  words.push_back({1'b0, 16'h1009});
  words.push_back(symbol(12, 0));
  words.push_back({1'b0, 16'h7777});
  words.push_back({1'b0, crc16(crc16(16'hFFFF, 16'h1009), 16'h7777)});
  words.push_back(symbol(CODE_EOP, 0));
  model.malformed_sent(1, 2);
  model.error1_expected++;
  send_bad(words, 1);

  // unknown packet type, and a command with an unknown opcode
  words.delete();
  body = '{16'h2009, 16'h0000};
  frame(words, 9, body);
  model.malformed_sent(0, 1);
  model.error1_expected++;
  send_bad(words, 1);

  command(3, 6, 32'h0000_5200, 1, entry);
  wait_answer(entry);

  // register packets, four waiting at most
  for (int i = 0; i < 16; i++) begin
    words.delete();
    if (i % 2 == 0) begin
      void'(model.register_access(1, REG_SCRATCH, 16'h0100 + i));
      register_packet(words, 1, REG_SCRATCH, 16'h0100 + i);
    end else begin
      void'(model.register_access(0, REG_SCRATCH, 0));
      register_packet(words, 2, REG_SCRATCH, 0);
    end
    send_words(words);
  end
  wait_sent();
  wait_cycles(200);
  reg_write(REG_SCRATCH, 16'h00C3);
  reg_check(REG_SCRATCH, 16'h00C3);
  reg_read(REG_CRC_ERRORS, value);
  reg_read(REG_BAD_PACKETS, value);
  $display("BAD_PACKETS reads %0d", value);
  clear_status_bits(16'h0030);
  run_request_bursts();
endtask

// two bad packets and four register reads in each read packet, so the request path fills at every pointer phase
task automatic run_request_bursts();
  task_entry entry;
  int value;
  command(2, 14, 32'h0000_4900, 20, entry);
  wait_answer(entry);
  for (int round = 0; round < 8; round++) begin
    register_request reads [4];
    register_request written;
    word_list words;
    int limit = link_cycle + 6000;
    while (!(receiving && receive_type == TYPE_DATA && link_cycle - receive_sop_cycle < 60) && link_cycle < limit)
      @(posedge rx_clk);
    if (link_cycle >= limit) begin
      bench_fail($sformatf("no read packet to start burst %0d in", round));
      break;
    end

    // the two error responses may come merged into one
    for (int i = 0; i < 2; i++) begin
      words.delete();
      register_packet(words, 2, REG_ID, 0);
      words[3] = words[3] ^ 17'h00400;
      model.crc_error_sent();
      send_words(words);
    end
    model.error1_expected++;
    model.error1_mergeable++;
    for (int i = 0; i < 4; i++) begin
      words.delete();
      reads[i] = model.register_access(0, REG_SCRATCH, 0);
      register_packet(words, 2, REG_SCRATCH, 0);
      send_words(words, reads[i]);
    end
    wait_sent();
    limit = link_cycle + 3000;
    while (!(reads[0].answered && reads[1].answered && reads[2].answered && reads[3].answered) && link_cycle < limit)
      @(posedge rx_clk);
    foreach (reads[i])
      if (!reads[i].answered)
        bench_fail($sformatf("read %0d of burst %0d got no answer with three requests before it", i, round));

    // one more request moves the pointer phase by seven in each round
    words.delete();
    written = model.register_access(1, REG_SCRATCH, 16'h3000 + round);
    register_packet(words, 1, REG_SCRATCH, 16'h3000 + round);
    send_words(words, written);
    limit = link_cycle + 3000;
    while (!written.answered && link_cycle < limit)
      @(posedge rx_clk);
    if (!written.answered)
      bench_fail($sformatf("register write after burst %0d got no answer", round));
    wait_cycles(20);
    model.error1_mergeable = 0;
  end
  wait_finished(entry, 20000);
  reg_read(REG_CRC_ERRORS, value);
endtask

// 32 tasks held, then one more
task automatic run_queue();
  task_entry entries [32];
  task_entry entry;
  data_record record;
  int value;
  link_start();
  enable_writes();
  data_paused = 1;
  command(1, 0, 32'd1000, 4, entries[0]);
  wait_state(entries[0], TASK_ACTIVE, 5000);
  for (int i = 1; i < 32; i++)
    command(i % 3 == 0 ? 2 : 1, i, 32'd1000 + (i % 4), 1 + (i % 2), entries[i]);
  for (int i = 1; i < 32; i++)
    wait_answer(entries[i]);
  reg_read(REG_TASKS, value);
  if (value[5:0] != 32 || value[13:8] != 1)
    bench_fail($sformatf("TASKS reads 0x%04x with 32 tasks held and one dispatched", value));
  command(1, 7, 32'd2000, 1, entry);
  wait_answer(entry);
  command(2, 31, 32'd2000, 1, entry);
  wait_answer(entry);

  // data for a tag without WRITE_READY, a wrong index, and one block too many
  record = new;
  record.tag = 5;
  record.index = 0;
  record.last = 1;
  record.content = 32'hDEAD0005;
  write_pending.push_front(record);
  model.error2_expected[5]++;
  record = new;
  record.tag = 0;
  record.index = 2;
  record.content = 32'hDEAD0000;
  write_pending.insert(1, record);
  model.error3_expected[0]++;
  record = new;
  record.tag = 0;
  record.index = 4;
  record.last = 1;
  record.content = 32'hDEAD0004;
  write_pending.push_back(record);
  model.error2_expected[0]++;
  data_paused = 0;

  for (int i = 0; i < 32; i++)
    wait_finished(entries[i], 40000);
  wait_window_empty();
  reg_check(REG_TASKS, 16'h0000);
  wait_cycles(200);
  reg_check(REG_SLOTS, 16'h0020);

  // rejected commands
  command(1, 3, 32'd3000, 0, entry);
  wait_answer(entry);
  command(2, 3, 32'hFFFF_FFF0, 32, entry);
  wait_answer(entry);
  command(2, 3, 32'hFFFF_FFF0, 16, entry);
  wait_finished(entry, 20000);
  reg_write(REG_CONTROL, 0);
  wait_cycles(100);
  if (fa_wp_n !== 0 || fb_wp_n !== 0)
    bench_fail($sformatf("wp_n A %b B %b with writes disabled", fa_wp_n, fb_wp_n));
  command(1, 4, 32'd3000, 2, entry);
  wait_answer(entry);
  command(2, 4, 32'd3000, 2, entry);
  wait_finished(entry, 20000);
  reg_write(REG_CONTROL, 1);
  wait_cycles(100);
  if (fa_wp_n !== 1 || fb_wp_n !== 1)
    bench_fail($sformatf("wp_n A %b B %b with writes enabled", fa_wp_n, fb_wp_n));
  command(1, 4, 32'd3000, 2, entry);
  wait_finished(entry, 20000);
endtask

// eight writes dispatched at once, then two more that wait for a place
task automatic run_tasks();
  task_entry writes [10];
  task_entry reads [10];
  int counts [10] = '{3, 1, 2, 7, 6, 5, 4, 9, 2, 3};
  int release_order [9] = '{2, 7, 0, 3, 6, 1, 4, 8, 9};
  link_start();
  enable_writes();
  foreach (tag_held[t])
    tag_held[t] = 1;

  // one at a time, so task i takes place i
  for (int i = 0; i < 8; i++) begin
    command(1, i, 40 * i, counts[i], writes[i]);
    wait_state(writes[i], TASK_ACTIVE, 5000);
  end
  reg_check(REG_TASKS, 16'h0808);
  command(1, 8, 320, counts[8], writes[8]);
  command(1, 9, 360, counts[9], writes[9]);
  wait_answer(writes[8]);
  wait_answer(writes[9]);
  wait_cycles(1500);
  check_queued(writes[8], "with eight tasks dispatched");
  check_queued(writes[9], "with eight tasks dispatched");
  reg_check(REG_TASKS, 16'h080a);

  // one finishes, one of the two waiting takes its place
  tag_held[5] = 0;
  wait_finished(writes[5], 20000);
  begin
    int limit = link_cycle + 5000;
    while (writes[8].state == TASK_QUEUED && writes[9].state == TASK_QUEUED && link_cycle < limit)
      @(posedge rx_clk);
  end
  wait_cycles(1500);
  if ((writes[8].state == TASK_ACTIVE) == (writes[9].state == TASK_ACTIVE))
    bench_fail($sformatf("after one of eight dispatched writes completed, tags 8 and 9 are in states %0d and %0d",
                         writes[8].state, writes[9].state));
  reg_check(REG_TASKS, 16'h0809);

  // the rest in a mixed order
  foreach (release_order[i]) begin
    tag_held[release_order[i]] = 0;
    wait_finished(writes[release_order[i]], 30000);
  end
  reg_check(REG_TASKS, 16'h0000);

  // eight reads at once, each over the last written block of a range and the block after it
  for (int i = 0; i < 8; i++)
    command(2, 10 + i, 40 * i + counts[i] - 1, 2, reads[i]);
  for (int i = 0; i < 8; i++)
    wait_finished(reads[i], 30000);
  command(2, 18, 0, 1, reads[8]);
  command(2, 19, 240, 4, reads[9]);
  wait_finished(reads[8], 20000);
  wait_finished(reads[9], 20000);
  run_skipped();
endtask

task automatic check_queued(input task_entry entry, input string when);
  if (entry.state != TASK_QUEUED)
    bench_fail($sformatf("tag %0d (blocks %0d..%0d) %s is in state %0d, not queued", entry.tag, entry.address,
                         entry.address + entry.count - 1, when, entry.state));
endtask

// older tasks skipped in one pass keep their own ranges
task automatic run_skipped();
  task_entry blockers [4];
  task_entry skipped [4];
  task_entry probes [2];
  longint unsigned bases [4] = '{720, 710, 700, 690};

  // each queued read waits for a held write on its first block, the probe only for the read
  for (int i = 0; i < 4; i++) begin
    tag_held[20 + i] = 1;
    command(1, 20 + i, bases[i], 1, blockers[i]);
    wait_state(blockers[i], TASK_ACTIVE, 5000);
  end
  for (int i = 0; i < 4; i++)
    command(2, 24 + i, bases[i], 2, skipped[i]);
  command(2, 28, bases[2] + 1, 1, probes[0]);
  wait_answer(probes[0]);
  wait_cycles(2000);
  check_queued(probes[0], "behind four skipped reads");
  for (int i = 0; i < 4; i++)
    tag_held[20 + i] = 0;
  for (int i = 0; i < 4; i++)
    wait_finished(skipped[i], 20000);
  wait_finished(probes[0], 20000);

  // three skipped, then probes behind the second and the first
  for (int i = 0; i < 3; i++) begin
    tag_held[20 + i] = 1;
    command(1, 20 + i, bases[i] - 100, 1, blockers[i]);
    wait_state(blockers[i], TASK_ACTIVE, 5000);
  end
  for (int i = 0; i < 3; i++)
    command(2, 24 + i, bases[i] - 100, 2, skipped[i]);
  command(2, 28, bases[1] - 99, 1, probes[0]);
  command(2, 29, bases[0] - 99, 1, probes[1]);
  wait_answer(probes[1]);
  wait_cycles(2000);
  check_queued(probes[0], "behind three skipped reads");
  check_queued(probes[1], "behind three skipped reads");
  for (int i = 0; i < 3; i++)
    tag_held[20 + i] = 0;
  for (int i = 0; i < 3; i++)
    wait_finished(skipped[i], 20000);
  wait_finished(probes[0], 20000);
  wait_finished(probes[1], 20000);
endtask

// a die held busy for more than 16 block times, then single-block writes
task automatic run_busy();
  task_entry entry;
  int earlier [2];
  first_program_busy_ns[0] = 250000.0;
  program_busy_ns[1] = 3000.0;
  link_start();
  enable_writes();
  command(1, 1, 32'h0000_A000, 64, entry);
  wait_finished(entry, 80000);
  program_busy_ns[1] = 900.0;
  $display("busy die: %0d link cycles held off by credit, %0d blocks on port A, %0d on port B", credit_stall_cycles,
           store.programs[0], store.programs[1]);
  if (credit_stall_cycles < 261)
    bench_fail($sformatf("host held off by credit for only %0d link cycles", credit_stall_cycles));
  earlier = store.programs;
  for (int i = 0; i < 6; i++) begin
    command(1, 2 + i, 32'h0000_B000 + 3 * i, 1, entry);
    wait_finished(entry, 20000);
  end
  if (store.programs[0] == earlier[0] || store.programs[1] == earlier[1])
    bench_fail($sformatf("single-block writes used port A %0d times and port B %0d times",
                         store.programs[0] - earlier[0], store.programs[1] - earlier[1]));
endtask

// a younger task must not pass an older one on the same blocks
task automatic run_order();
  task_entry first;
  task_entry second;
  task_entry third;
  task_entry skipped [4];
  link_start();
  enable_writes();
  data_paused = 1;
  command(1, 1, 32'd100, 8, first);
  wait_state(first, TASK_ACTIVE, 5000);
  command(1, 2, 32'd104, 8, second);
  command(1, 3, 32'd108, 8, third);
  wait_answer(second);
  wait_answer(third);
  wait_cycles(2000);
  data_paused = 0;
  wait_finished(first, 30000);
  wait_finished(second, 30000);
  wait_finished(third, 30000);

  data_paused = 1;
  command(1, 4, 32'd200, 8, first);
  wait_state(first, TASK_ACTIVE, 5000);
  command(2, 5, 32'd204, 8, second);
  command(1, 6, 32'd208, 8, third);
  wait_answer(second);
  wait_answer(third);
  wait_cycles(2000);
  data_paused = 0;
  wait_finished(first, 30000);
  wait_finished(second, 30000);
  wait_finished(third, 30000);

  command(2, 7, 32'd100, 16, first);
  command(2, 8, 32'd200, 16, second);
  wait_finished(first, 30000);
  wait_finished(second, 30000);

  // four one-block writes fill the skipped list, the task at 208 must still wait for the one at 204
  data_paused = 1;
  command(1, 9, 32'd200, 8, first);
  wait_state(first, TASK_ACTIVE, 5000);
  for (int i = 0; i < 4; i++)
    command(1, 10 + i, 32'd200, 1, skipped[i]);
  command(1, 14, 32'd204, 8, second);
  command(1, 15, 32'd208, 8, third);
  wait_answer(third);
  wait_cycles(2000);
  if (third.state != TASK_QUEUED)
    bench_fail($sformatf("tag 15 (blocks 208..215) left the queue while tag 14 (blocks 204..211) waited, state %0d",
                         third.state));
  data_paused = 0;
  wait_finished(first, 30000);
  for (int i = 0; i < 4; i++)
    wait_finished(skipped[i], 30000);
  wait_finished(second, 30000);
  wait_finished(third, 30000);
  command(2, 16, 32'd200, 16, first);
  wait_finished(first, 30000);
endtask

// a slow die, and reads of new data through the other port
task automatic run_slow();
  task_entry write_entry;
  task_entry read_entry;
  program_busy_ns = '{15000.0, 15000.0};
  busy_start_cycles = 4;
  die_delay_ns = 4.0;
  link_start();
  enable_writes();
  command(1, 1, 32'd600, 8, write_entry);
  command(2, 2, 32'd601, 6, read_entry);
  wait_finished(write_entry, 40000);
  wait_finished(read_entry, 40000);
  command(1, 3, 32'd700, 7, write_entry);
  command(2, 4, 32'd700, 6, read_entry);
  wait_finished(write_entry, 40000);
  wait_finished(read_entry, 40000);
  command(1, 5, 32'd800, 1, write_entry);
  command(2, 6, 32'd800, 1, read_entry);
  wait_finished(write_entry, 40000);
  wait_finished(read_entry, 40000);
  $display("slow die: %0d blocks read through the other port than their program", store.cross_port_reads);
  if (store.cross_port_reads == 0)
    bench_fail("no block was read through the other port than its program");
endtask

task automatic run_reset_link();
  task_entry write_entry;
  task_entry read_entry;
  task_entry queued;
  task_entry entry;
  int eop;
  int value;
  link_start();
  enable_writes();
  command(1, 1, 32'h0000_6000, 16, write_entry);
  command(2, 2, 32'h0000_6100, 8, read_entry);
  command(1, 4, 32'h0000_6100, 2, queued);
  wait_blocks_sent(write_entry, 5);
  reset_write(1, 64, eop);
  tolerate_until = eop + 90;
  fcg_ignore_until = eop + 64;
  model.link_reset();
  reset_host_link();
  drop_pending(0);
  $display("link reset written, EOP in link cycle %0d", eop);

  // first cycle after the reset
  flow_request();
  begin
    register_request request = model.register_access(0, REG_STATUS, 0);
    word_list words;
    register_packet(words, 2, REG_STATUS, 0);
    send_words(words);
    wait_credit();
    begin
      int limit = link_cycle + 5000;
      while (!request.answered && link_cycle < limit)
        @(posedge rx_clk);
      if (!request.answered)
        bench_fail("no register read after the link reset");
      else if (!request.answer[0])
        bench_fail($sformatf("STATUS 0x%04x after a link reset", request.answer));
    end
  end
  wait_finished(write_entry, 10000);
  wait_finished(read_entry, 10000);
  wait_finished(queued, 20000);
  if (write_entry.state != TASK_ENDED || read_entry.state != TASK_ENDED)
    bench_fail("dispatched tasks not ended with ERROR 4 by the link reset");
  if (queued.state != TASK_DONE)
    bench_fail("queued task did not survive the link reset");
  clear_status_bits(16'h000f);
  command(1, 5, 32'h0000_6000, 4, entry);
  wait_finished(entry, 20000);
  command(2, 6, 32'h0000_6000, 6, entry);
  wait_finished(entry, 20000);
  wait_tx_quiet(50);
  run_link_reset_filled();
  run_link_reset_lane();
endtask

// a link reset while one of two reserved slots holds a block that the busy die cannot take
task automatic run_link_reset_filled();
  task_entry held;
  task_entry entry;
  int accepted;
  int eop;
  int limit_value;
  int value;
  hold_busy = '{1, 1};
  data_paused = 1;
  accepted = host_accepted;
  command(1, 20, 32'h0000_6200, 2, held);
  wait_state(held, TASK_ACTIVE, 5000);
  wait_limit(accepted + 2, "two slots reserved");
  data_quota = 1;
  data_paused = 0;
  wait_blocks_sent(held, 1);
  wait_cycles(300);
  reg_read(REG_SLOTS, value);
  $display("SLOTS 0x%04x with one of two reserved slots filled", value);

  reset_now(1, 64, eop);
  tolerate_until = eop + 90;
  fcg_ignore_until = eop + 64;
  model.link_reset();
  reset_host_link();
  drop_pending(0);
  data_quota = -1;
  $display("link reset with a filled slot written, EOP in link cycle %0d", eop);
  request_limit(limit_value);
  $display("FCG(%0d) after the link reset", limit_value);
  if (limit_value > 1)
    bench_fail($sformatf("FCG(%0d) after a link reset with one reserved slot unfilled and one filled", limit_value));

  // new writes while the die is still busy, then the die returns
  command(1, 21, 32'h0000_6300, 4, entry);
  wait_state(entry, TASK_ACTIVE, 5000);
  wait_blocks_sent(entry, 4);
  reg_read(REG_SLOTS, value);
  $display("SLOTS 0x%04x with the die busy, limit %0d", value, credit_limit);
  hold_busy = '{0, 0};
  wait_finished(entry, 20000);
  wait_finished(held, 20000);
  if (held.state != TASK_ENDED)
    bench_fail("write task not ended with ERROR 4 by the link reset");
  request_limit(limit_value);
  if (limit_value != (host_accepted & 255))
    bench_fail($sformatf("FCG(%0d) once idle again, %0d packets accepted", limit_value, host_accepted & 255));
  command(2, 22, 32'h0000_6300, 4, entry);
  wait_finished(entry, 20000);
endtask

task automatic run_reset_core();
  task_entry write_entry;
  task_entry queued;
  task_entry entry;
  int eop;
  int value;
  int fcr_cycle;
  link_start();
  reg_write(REG_SCRATCH, 16'h1234);
  enable_writes();
  command(1, 1, 32'h0000_7000, 16, write_entry);
  command(2, 2, 32'h0000_7000, 4, queued);
  wait_blocks_sent(write_entry, 5);
  abort_allowed = 1;
  reset_write(2, 64, eop);
  model.core_reset();
  model.lost_grace_until = eop + 64;
  limit_fall_allowed = 1;
  drop_pending(0);
  $display("core reset written, EOP in link cycle %0d", eop);

  // first cycle after the reset
  begin
    register_request request = model.register_access(0, REG_SCRATCH, 0);
    word_list words;
    int limit;
    register_packet(words, 2, REG_SCRATCH, 0);
    send_words(words);
    limit = link_cycle + 5000;
    while (!request.answered && link_cycle < limit)
      @(posedge rx_clk);
    if (!request.answered)
      bench_fail("no answer to the register read after the core reset");
  end
  wait_window_empty();
  fcr_cycle = link_cycle;
  flow_request();
  begin
    int limit = link_cycle + 2000;
    int earlier = fcg_count;
    while (fcg_count == earlier && link_cycle < limit)
      @(posedge rx_clk);
    if (credit_limit != (new_count & 255))
      bench_fail($sformatf("FCG(%0d) after a core reset, %0d packets accepted", credit_limit, new_count & 255));
  end
  check_write_protected(9, 32'h0000_7000, "after a core reset");
  enable_writes();
  command(1, 10, 32'h0000_7000, 4, entry);
  wait_finished(entry, 20000);
  command(2, 11, 32'h0000_7000, 6, entry);
  wait_finished(entry, 20000);
  reg_read(REG_DROPPED, value);
  $display("DROPPED reads %0d after the core reset", value);
  abort_allowed = 0;
  wait_tx_quiet(50);
  run_core_reset_credit();
  run_core_reset_lane();
endtask

// a core reset while the host holds credit for a slot that the reset frees
task automatic run_core_reset_credit();
  task_entry lost;
  task_entry entry;
  data_record probe;
  int accepted;
  int eop;
  int limit_value;
  int earlier_limit;
  int ready_cycle;
  int fcr_offsets [4] = '{8, 24, 40, 70};
  data_paused = 1;
  accepted = host_accepted;
  request_limit(limit_value);
  if (limit_value != (accepted & 255))
    bench_fail($sformatf("FCG(%0d) with %0d packets accepted and no write task", limit_value, accepted & 255));
  command(1, 12, 32'h0000_7100, 1, lost);
  wait_state(lost, TASK_ACTIVE, 5000);
  wait_limit(accepted + 1, "slot reserved for a one-block write");

  // packet n follows the RESET write and an FCR goes inside it
  reset_naks = 1;
  reset_naks_seen = 0;
  symbols_inside = 1;
  limit_fall_allowed = 1;
  data_paused = 0;
  reset_now(2, 0, eop);
  model.core_reset();
  model.lost_grace_until = eop + 64;
  $display("core reset with credit outstanding written, EOP in link cycle %0d", eop);

  // replies before the reset acts may still count the slot, none after it
  earlier_limit = accepted + 1;
  foreach (fcr_offsets[i]) begin
    while (link_cycle < eop + fcr_offsets[i])
      @(posedge rx_clk);
    request_limit(limit_value);
    $display("FCR %0d link cycles after the EOP of the core reset: FCG(%0d)", fcr_offsets[i], limit_value);
    if (limit_value != (accepted & 255) && (limit_value != ((accepted + 1) & 255) || earlier_limit == accepted ||
                                            fcr_offsets[i] > 64))
      bench_fail($sformatf("FCG(%0d) in reply to an FCR %0d link cycles after the EOP of a core reset, %0d packets accepted",
                           limit_value, fcr_offsets[i], accepted & 255));
    earlier_limit = limit_value;
  end
  symbols_inside = 0;
  probe = window.size() != 0 ? window[0] : null;
  if (probe == null || probe.number != accepted)
    bench_fail("the data packet did not follow the RESET write");
  wait_cycles(1200);
  $display("packet %0d: %0d NAKs during and after the core reset, %s", accepted, reset_naks_seen,
           probe != null && probe.accepted_cycle != 0 ?
           $sformatf("accepted in link cycle %0d without a write task", probe.accepted_cycle) : "still refused");

  // a new write task reserves again
  enable_writes();
  command(1, 13, 32'h0000_7101, 1, entry);
  wait_state(entry, TASK_ACTIVE, 5000);
  ready_cycle = link_cycle;
  wait_limit(accepted + 2, "packet n taken for the lost task and one slot reserved for the new one");
  wait_finished(entry, 20000);
  wait_window_empty();
  reset_naks = 0;
  if (probe != null && probe.accepted_cycle != 0)
    $display("packet %0d accepted in link cycle %0d, WRITE_READY of the new task in link cycle %0d", accepted,
             probe.accepted_cycle, ready_cycle);
  request_limit(limit_value);
  if (limit_value != (host_accepted & 255))
    bench_fail($sformatf("FCG(%0d) once idle again, %0d packets accepted", limit_value, host_accepted & 255));
endtask

task automatic run_reset_flash();
  task_entry write_entry;
  task_entry read_entry;
  task_entry after;
  task_entry entry;
  word_list words;
  int eop;
  int value;
  link_start();
  enable_writes();
  command(1, 1, 32'h0000_8000, 16, write_entry);
  command(2, 2, 32'h0000_8100, 8, read_entry);
  wait_blocks_sent(write_entry, 5);
  abort_allowed = 1;
  model.flash_reset();
  after = model.command(1, 3, 32'h0000_8200, 4);
  command_packet(words, 1, 3, 32'h0000_8200, 4);
  fork
    reset_write(4, 0, eop);
    begin
      while (marked_eop_cycle == 0)
        @(posedge rx_clk);
      send_words(words);
    end
  join
  abort_until = eop + 64;
  fork
    watch_write_protect(eop);
  join_none
  $display("flash reset written, EOP in link cycle %0d", eop);
  wait_finished(after, 30000);
  wait_finished(write_entry, 30000);
  wait_finished(read_entry, 30000);
  $display("after the flash reset: write %0d, read %0d", write_entry.state, read_entry.state);
  wait_cycles(2000);
  clear_status_bits(16'h000e);
  abort_allowed = 0;
  abort_until = 32'h7fff_ffff;
  command(2, 4, 32'h0000_8200, 4, entry);
  wait_finished(entry, 20000);
  command(1, 5, 32'h0000_8000, 16, entry);
  wait_finished(entry, 40000);
  run_flash_reset_phases();
endtask

// wp_n low while the flash domain is in reset, and back at CONTROL bit 0 with the ports
task automatic watch_write_protect(input int eop);
  int low_edges [2] = '{0, 0};
  while (link_cycle < eop + 64) begin
    @(posedge dqs_pin[0]);
    if (fa_wp_n === 0)
      low_edges[0]++;
    if (fb_wp_n === 0)
      low_edges[1]++;
  end
  $display("wp_n low at %0d strobe edges on port A and %0d on port B during the flash reset", low_edges[0], low_edges[1]);
  if (low_edges[0] == 0 || low_edges[1] == 0)
    bench_fail($sformatf("wp_n stayed high through the flash reset (low at %0d and %0d strobe edges)", low_edges[0],
                         low_edges[1]));
  if (fa_wp_n !== model.control[0] || fb_wp_n !== model.control[0])
    bench_fail($sformatf("wp_n A %b B %b 64 link cycles after the EOP of the flash reset, CONTROL bit 0 is %0d",
                         fa_wp_n, fb_wp_n, model.control[0]));
endtask

// writes disabled: wp_n low, a write CMD rejected with value 4, STATUS bit 7 set by it and cleared only by a 1
task automatic check_write_protected(input int tag, input longint unsigned address, input string when);
  task_entry entry;
  int value;
  reg_check(REG_CONTROL, 16'h0000);
  if (fa_wp_n !== 0 || fb_wp_n !== 0)
    bench_fail($sformatf("%s: wp_n A %b B %b with writes disabled", when, fa_wp_n, fb_wp_n));
  reg_read(REG_STATUS, value);
  if (value[7])
    bench_fail($sformatf("%s: STATUS 0x%04x before any write command", when, value));

  command(1, tag, address, 1, entry);
  wait_answer(entry);
  if (entry.code_seen != RSP_REJECTED || entry.value_seen != 4)
    bench_fail($sformatf("%s: write command answered code %0d value %0d, not REJECTED with value 4", when,
                         entry.code_seen, entry.value_seen));
  if (fa_wp_n !== 0 || fb_wp_n !== 0)
    bench_fail($sformatf("%s: wp_n A %b B %b after a rejected write command", when, fa_wp_n, fb_wp_n));
  reg_read(REG_STATUS, value);
  if (!value[7])
    bench_fail($sformatf("%s: STATUS 0x%04x after a write command was rejected as write protected", when, value));

  reg_write(REG_STATUS, 16'h007F);
  reg_read(REG_STATUS, value);
  if (!value[7])
    bench_fail($sformatf("%s: STATUS 0x%04x after a write of 0x007F, bit 7 cleared by a 0", when, value));
  reg_write(REG_STATUS, 16'h0080);
  reg_read(REG_STATUS, value);
  if (value[7])
    bench_fail($sformatf("%s: STATUS 0x%04x after bit 7 was written as 1", when, value));
endtask

// a rejection and a clearing STATUS write in one cycle. while a read packet holds the response register, the host
// queues a command rejected for its range, a register read, a write command, a RESET write of 0 (which resets
// nothing) and a STATUS write of 0x0080. when the read answer is loaded as the range answer leaves, the STATUS write
// acts three cycles later, behind the RESET write, and a rejection that leaves after the read answer waited for it to
// leave, which takes two cycles at least. it was loaded in the cycle of the clear or later, so bit 7 must read 1.
// the card may send the rejection first, and such a round is not judged
task automatic run_status_collision();
  task_entry stream;
  int value;
  int rounds = 0;
  int judged = 0;
  command(2, 20, 32'h0000_9400, 40, stream);
  wait_answer(stream);
  while (rounds < 8) begin
    task_entry range_entry;
    task_entry rejected;
    register_request read_request;
    register_request clearing;
    word_list words;
    int packet_sop;
    bit queued_in_packet;
    int limit = link_cycle + 6000;
    while (!(receiving && receive_type == TYPE_DATA && link_cycle - receive_sop_cycle < 60) && link_cycle < limit)
      @(posedge rx_clk);
    if (link_cycle >= limit) begin
      bench_fail($sformatf("no read packet to start round %0d of the STATUS clear against a rejection", rounds));
      break;
    end
    packet_sop = receive_sop_cycle;
    command(2, 21, 32'h0000_9500, 0, range_entry);
    read_request = model.register_access(0, REG_SCRATCH, 0);
    register_packet(words, 2, REG_SCRATCH, 0);
    send_words(words, read_request);
    command(1, 22, 32'h0000_9500, 1, rejected);
    reg_write(REG_RESET, 16'h0000);
    clearing = model.register_access(1, REG_STATUS, 16'h0080);
    words.delete();
    register_packet(words, 1, REG_STATUS, 16'h0080);
    send_words(words, clearing);

    // the STATUS write must be in the card well before the read packet ends
    limit = link_cycle + 2000;
    while (!clearing.arrived && link_cycle < limit)
      @(posedge rx_clk);
    queued_in_packet = receiving && receive_sop_cycle == packet_sop && link_cycle - packet_sop < 150;
    wait_answer(range_entry);
    wait_answer(rejected);
    limit = link_cycle + 20000;
    while (!(read_request.answered && clearing.answered) && link_cycle < limit)
      @(posedge rx_clk);
    if (!clearing.answered)
      bench_fail($sformatf("round %0d: no answer to the STATUS write", rounds));

    reg_read(REG_STATUS, value);
    if (queued_in_packet && read_request.answer_number < rejected.answer_number) begin
      judged++;
      if (!value[7])
        bench_fail($sformatf("round %0d: STATUS 0x%04x, bit 7 lost to a clearing write no later than the rejection",
                             rounds, value));
    end
    reg_write(REG_STATUS, 16'h0080);
    reg_read(REG_STATUS, value);
    if (value[7])
      bench_fail($sformatf("round %0d: STATUS 0x%04x after bit 7 was written as 1", rounds, value));
    rounds++;
  end
  wait_finished(stream, 40000);
  $display("STATUS clear against a rejection: %0d rounds, %0d with the read answer ahead of the rejection", rounds,
           judged);
  if (judged == 0)
    bench_fail("no round of the STATUS clear against a rejection had the read answer ahead of the rejection");
endtask

// rst_n, register reset values, write protect and test mode levels
task automatic run_power();
  task_entry entry;
  int value;
  register_request request;
  word_list words;
  int limit;

  request = model.register_access(0, REG_ID, 0);
  register_packet(words, 2, REG_ID, 0);
  send_words(words);
  power_up(symbol(CODE_FCR, 0));
  limit = link_cycle + 2000;
  while (!request.answered && link_cycle < limit)
    @(posedge rx_clk);
  if (!request.answered)
    bench_fail("no answer to the register read in the 8th link cycle after rst_n");
  wait_cycles(50);
  if (fcg_count != 0)
    bench_fail("FCR in the first link cycle after rst_n was answered");
  link_start();
  if (credit_limit != 0)
    bench_fail($sformatf("FCG(%0d) after rst_n", credit_limit));

  reg_check(REG_CONTROL, 16'h0000);
  reg_check(REG_STATUS, 16'h0000);
  reg_check(REG_CRC_ERRORS, 16'h0000);
  reg_check(REG_BAD_PACKETS, 16'h0000);
  reg_check(REG_TASKS, 16'h0000);
  reg_check(REG_SLOTS, 16'h0020);
  reg_check(REG_DROPPED, 16'h0000);
  reg_check(REG_SCRATCH, 16'h0000);
  reg_check(8'h0a, 16'h0000);
  reg_check(8'hff, 16'h0000);
  reg_write(REG_SCRATCH, 16'hA55A);
  reg_write(REG_ID, 16'h1111);
  reg_write(8'h0a, 16'hBEEF);
  reg_check(REG_SCRATCH, 16'hA55A);
  reg_check(REG_ID, 16'h5532);
  reg_check(8'h0a, 16'h0000);
  for (int address = REG_CRC_ERRORS; address <= REG_DROPPED; address++)
    reg_write(address, 16'hFFFF);
  reg_write(REG_STATUS, 16'h00FF);
  reg_write(REG_SCRATCH, 16'h5AA5);
  reg_check(REG_STATUS, 16'h0000);
  reg_check(REG_CRC_ERRORS, 16'h0000);
  reg_check(REG_BAD_PACKETS, 16'h0000);
  reg_check(REG_TASKS, 16'h0000);
  reg_check(REG_SLOTS, 16'h0020);
  reg_check(REG_DROPPED, 16'h0000);
  reg_check(REG_SCRATCH, 16'h5AA5);

  // write protect
  check_write_protected(5, 32'h0000_9000, "after rst_n");
  run_status_collision();
  enable_writes();
  wait_cycles(100);
  if (fa_wp_n !== 1 || fb_wp_n !== 1)
    bench_fail($sformatf("wp_n A %b B %b with writes enabled", fa_wp_n, fb_wp_n));
  reg_write(REG_CONTROL, 0);
  wait_cycles(100);
  if (fa_wp_n !== 0 || fb_wp_n !== 0)
    bench_fail($sformatf("wp_n A %b B %b with writes disabled", fa_wp_n, fb_wp_n));
  command(1, 1, 32'h0000_9000, 2, entry);
  wait_answer(entry);
  command(2, 2, 32'h0000_9000, 2, entry);
  wait_finished(entry, 20000);
  reg_write(REG_CONTROL, 1);
  wait_cycles(100);
  if (fa_wp_n !== 1 || fb_wp_n !== 1)
    bench_fail($sformatf("wp_n A %b B %b with writes enabled", fa_wp_n, fb_wp_n));
  run_write_disable();
  enable_writes();

  // rst_n in mid-traffic
  command(1, 3, 32'h0000_9100, 8, entry);
  wait_blocks_sent(entry, 3);
  wait_mid_data();
  abort_allowed = 1;
  tolerate_until = 32'h7fff_ffff;
  #(3.3);
  rst_n = 0;
  host_manual = 1;
  {rx_ctl, rx_data} = WORD_IDL;
  model.chip_reset();
  reset_host_link();
  drop_pending(0);
  sending.delete();
  control_queue.delete();
  packet_queue.delete();
  receiving = 0;
  fcg_count = 0;
  #(150.0);
  check_idle_outputs("rst_n low in mid-traffic");
  request = model.register_access(0, REG_SCRATCH, 0);
  words.delete();
  register_packet(words, 2, REG_SCRATCH, 0);
  send_words(words);
  release_reset(symbol(CODE_FCR, 0));
  tolerate_until = link_cycle + 4;
  limit = link_cycle + 2000;
  while (!request.answered && link_cycle < limit)
    @(posedge rx_clk);
  if (!request.answered)
    bench_fail("no answer to the register read after rst_n in mid-traffic");
  wait_cycles(50);
  if (fcg_count != 0)
    bench_fail("FCR in the first link cycle after rst_n was answered");
  link_start();
  if (credit_limit != 0)
    bench_fail($sformatf("FCG(%0d) after rst_n", credit_limit));
  enable_writes();
  command(1, 3, 32'h0000_9100, 8, entry);
  wait_finished(entry, 30000);
  command(2, 4, 32'h0000_9100, 8, entry);
  wait_finished(entry, 30000);
  abort_allowed = 0;
  wait_tx_quiet(50);

  // test mode holds every functional output
  die_active = 0;
  receive_enable = 0;
  test_mode = 1;
  repeat (20) @(posedge core_clk);
  check_test_levels("test mode");
  check_scan_pins("test mode");
  scan_enable = 1;
  repeat (41) begin
    @(negedge core_clk);
    check_test_levels("scan shift");
  end
  check_scan_pins("scan shift");
  scan_enable = 0;
  repeat (5) begin
    @(negedge core_clk);
    check_test_levels("capture");
  end
  check_scan_pins("capture");

  // zeros shifted through every chain leave the scan outputs low
  // 1250 shift cycles cover the longest chain (1,178 flops), so this holds on the stitched netlist as on the tied-off ends
  scan_enable = 1;
  repeat (1250 * 4) begin
    @(negedge core_clk);
    check_test_levels("zero shift");
  end
  if (fa_dq[7:4] !== 4'h0 || fb_dq[7:4] !== 4'h0)
    bench_fail($sformatf("scan outputs fa_dq[7:4] 0x%h and fb_dq[7:4] 0x%h after zeros were shifted in, expected 0",
                         fa_dq[7:4], fb_dq[7:4]));
  scan_enable = 0;
endtask

// scan inputs are left to the tester, scan outputs are driven by the card
task automatic check_scan_pins(input string when);
  logic [7:0] high_seen [2];
  logic [7:0] low_seen [2];
  die[0].probe = 8'hff;
  die[1].probe = 8'hff;
  #(0.5);
  high_seen = '{fa_dq, fb_dq};
  die[0].probe = 8'h00;
  die[1].probe = 8'h00;
  #(0.5);
  low_seen = '{fa_dq, fb_dq};
  for (int p = 0; p < 2; p++) begin
    if (high_seen[p][3:0] !== 4'hf || low_seen[p][3:0] !== 4'h0)
      bench_fail($sformatf("%s: the card drives the scan inputs %s_dq[3:0] (0x%h, 0x%h)", when, p == 0 ? "fa" : "fb",
                           high_seen[p][3:0], low_seen[p][3:0]));
    if (high_seen[p][7:4] !== low_seen[p][7:4] || $isunknown(high_seen[p][7:4]))
      bench_fail($sformatf("%s: the scan outputs %s_dq[7:4] are not driven (0x%h, 0x%h)", when, p == 0 ? "fa" : "fb",
                           high_seen[p][7:4], low_seen[p][7:4]));
  end
endtask

task automatic check_test_levels(input string when);
  if ({fa_ce_n, fa_we_n, fa_re_n, fb_ce_n, fb_we_n, fb_re_n} != 6'b111111 ||
      {fa_cle, fa_ale, fa_wp_n, fb_cle, fb_ale, fb_wp_n} != 6'b000000 ||
      {fa_dqs, fb_dqs, tx_clk} != 3'b000 || {tx_ctl, tx_data} != WORD_IDL)
    bench_fail($sformatf("%s: ce_n we_n re_n %b, cle ale wp_n %b, strobes and tx_clk %b, lane 0x%05x", when,
                         {fa_ce_n, fa_we_n, fa_re_n, fb_ce_n, fb_we_n, fb_re_n},
                         {fa_cle, fa_ale, fa_wp_n, fb_cle, fb_ale, fb_wp_n}, {fa_dqs, fb_dqs, tx_clk},
                         {tx_ctl, tx_data}));
endtask

// shift at the test clock with random scan data, the shift power load
localparam realtime TEST_CLOCK_NS = 12.5;
localparam int SHIFT_FILL_CYCLES = 1250;
localparam int SHIFT_WINDOW_CYCLES = 100;

task automatic run_shift_load();
  realtime window_from = 0;
  realtime window_to = 0;
  realtime test_clock_ns;
  logic [7:0] scan_in;
  logic [7:0] last_scan_in = 0;
  logic [7:0] scan_out;
  logic [7:0] last_scan_out = 0;
  int scan_in_changes = 0;
  int scan_out_changes = 0;
  int total;

  // test mode and reset with every clock pad low
  core_clock_held = 1;
  functional_clocks_held = 1;
  test_mode = 1;
  #(100.0);
  rst_n = 1;
  #(25.0);
  check_test_levels("shift load, test clock stopped");
  check_scan_pins("shift load, test clock stopped");
  scan_enable = 1;
  #(25.0);
  core_clock_held = 0;

  // whole shift cycles from test clock 0
  // the first 1250 shift cycles fill the longest chain (1,178 flops, r09) with random bits, so that every scan flop
  // toggles on about half of the shift cycles in the window that follows
  for (int cycle = 0; cycle < SHIFT_FILL_CYCLES + SHIFT_WINDOW_CYCLES; cycle++) begin
    if (cycle == SHIFT_FILL_CYCLES)
      window_from = $realtime;
    @(posedge core_clk);
    #(3.0);
    scan_in = $urandom;
    die[0].probe[3:0] = scan_in[3:0];
    die[1].probe[3:0] = scan_in[7:4];
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    check_test_levels("shift load");
    scan_out = {fb_dq[7:4], fa_dq[7:4]};
    if (cycle >= SHIFT_FILL_CYCLES) begin
      scan_in_changes += $countones(scan_in ^ last_scan_in);
      scan_out_changes += $countones(scan_out ^ last_scan_out);
    end
    last_scan_in = scan_in;
    last_scan_out = scan_out;
  end
  window_to = $realtime;
  check_scan_pins("shift load");

  test_clock_ns = (window_to - window_from) / (4 * SHIFT_WINDOW_CYCLES);
  if (test_clock_ns < TEST_CLOCK_NS * 0.99 || test_clock_ns > TEST_CLOCK_NS * 1.01)
    bench_fail($sformatf("test clock of %0.3f ns, the test protocol's is %0.1f ns", test_clock_ns, TEST_CLOCK_NS));
  if (scan_in_changes < SHIFT_WINDOW_CYCLES * 8 * 4 / 10 || scan_in_changes > SHIFT_WINDOW_CYCLES * 8 * 6 / 10)
    bench_fail($sformatf("scan inputs changed %0d times in %0d shift cycles on 8 chains", scan_in_changes,
                         SHIFT_WINDOW_CYCLES));
  $display("FIGURE shift_load_from_ns %0d", $rtoi(window_from));
  $display("FIGURE shift_load_to_ns %0d", $rtoi(window_to));
  $display("%s: %0d shift cycles at %0.3f ns a test clock, %0d in the window, %0d scan input and %0d scan output changes in it",
           test_name, SHIFT_FILL_CYCLES + SHIFT_WINDOW_CYCLES, test_clock_ns, SHIFT_WINDOW_CYCLES, scan_in_changes,
           scan_out_changes);

  // the functional end of a run waits on the link clock, which stays held here
  total = failures + model.failures;
  if (total == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL: %0d checks failed in %s", total, test_name);
  $finish;
endtask

task automatic finish_run();
  int total;
  wait_tx_quiet(30);
  model.final_check();
  if (fcr_cycles.size() != 0)
    bench_fail($sformatf("%0d FCR left without FCG", fcr_cycles.size()));
  if (window.size() != 0)
    bench_fail($sformatf("%0d host data packets left unacknowledged", window.size()));
  if (programs_ignored != 0)
    bench_fail($sformatf("%0d programs sent while wp_n was low", programs_ignored));
  if (fc_figure >= 0) begin
    $display("FIGURE fc_reply_cycles %0d", fc_figure);
    if (fc_figure > 6)
      bench_fail($sformatf("FCG on an idle lane %0d link cycles after FCR, more than 6", fc_figure));
  end
  if (replay_figure >= 0) begin
    $display("FIGURE replay_start_cycles %0d", replay_figure);
    if (replay_figure > 9)
      bench_fail($sformatf("replay on an idle lane %0d link cycles after NAK, more than 9", replay_figure));
  end
  for (int p = 0; p < 2; p++)
    if (p == 0 ? die[0].idle_drives : die[1].idle_drives)
      $display("flash port %s: dq driven by the card in %0d idle cycles", p == 0 ? "A" : "B",
               p == 0 ? die[0].idle_drives : die[1].idle_drives);
  for (int p = 0; p < 2; p++)
    if (p == 0 ? die[0].protected_cut_cycles : die[1].protected_cut_cycles)
      $display("flash port %s: %0d address or data cycles with wp_n low in programs cut short", p == 0 ? "A" : "B",
               p == 0 ? die[0].protected_cut_cycles : die[1].protected_cut_cycles);
  total = failures + model.failures;
  $display("%s: %0d responses, %0d programs (A %0d, B %0d), %0d reads (A %0d, B %0d), %0d die operations cut by resets",
           test_name, model.responses, store.programs[0] + store.programs[1], store.programs[0], store.programs[1],
           store.reads[0] + store.reads[1], store.reads[0], store.reads[1], die_aborts);
  if (total == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL: %0d checks failed in %s", total, test_name);
  $finish;
endtask

function automatic void check_crc_function();
  logic [15:0] value = crc16(16'hFFFF, 16'h0000);
  if (value != 16'h1D0F)
    bench_fail($sformatf("CRC of 0x0000 is 0x%04x, expected 0x1D0F", value));
endfunction

initial begin : main
  store = new;
  model = new(store);
  void'($value$plusargs("test=%s", test_name));
  verbose = $test$plusargs("verbose");
  check_crc_function();
  if (test_name != "power" && test_name != "shift_load")
    power_up(WORD_IDL);
  case (test_name)
    "workload": run_workload();
    "read": run_read();
    "link": run_link();
    "queue": run_queue();
    "tasks": run_tasks();
    "busy": run_busy();
    "order": run_order();
    "slow": run_slow();
    "reset_link": run_reset_link();
    "reset_core": run_reset_core();
    "reset_flash": run_reset_flash();
    "power": run_power();
    "shift_load": run_shift_load();
    default: bench_fail($sformatf("unknown test %s", test_name));
  endcase
  finish_run();
end

// a test may raise watchdog_ns once it has started
initial begin : watchdog
  while ($realtime < watchdog_ns)
    #(watchdog_ns - $realtime);
  bench_fail($sformatf("watchdog: %s still running at %0.1f ns", test_name, $realtime));
  finish_run();
end
