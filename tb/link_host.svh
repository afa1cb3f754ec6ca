typedef logic [16:0] link_word;
typedef link_word word_list [$];

localparam link_word WORD_IDL = 17'h10000;

localparam int CODE_IDL = 0;
localparam int CODE_SOP = 1;
localparam int CODE_EOP = 2;
localparam int CODE_FCR = 3;
localparam int CODE_FCG = 4;
localparam int CODE_ACK = 5;
localparam int CODE_NAK = 6;

localparam int TYPE_CMD = 1;
localparam int TYPE_DATA = 2;
localparam int TYPE_REG = 3;
localparam int TYPE_RSP = 4;

// data packet faults
localparam int FAULT_NONE = 0;
localparam int FAULT_CRC = 1;
localparam int FAULT_SHORT = 2;
localparam int FAULT_RESERVED = 3;
localparam int FAULT_CUT = 4;
localparam int FAULT_SEQUENCE = 5;

class data_record;
  int tag = 0;
  int index = 0;
  bit last = 0;
  int unsigned content = 0;
  int seq = 0;
  int number = 0;
  int fault = 0;
  int accepted_cycle = 0;
  task_entry entry;
endclass

class host_packet;
  word_list words;
  host_request request;
  bit marker = 0;
  int silent_after = 0;
endclass

function automatic link_word symbol(input int code, input int argument);
  return {1'b1, code[3:0], argument[11:0]};
endfunction

function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [15:0] word);
  for (int i = 15; i >= 0; i--) begin
    logic feedback;
    feedback = crc[15] ^ word[i];
    crc = {crc[14:0], 1'b0};
    if (feedback)
      crc = crc ^ 16'h1021;
  end
  return crc;
endfunction

function automatic void frame(ref word_list words, input int packet_type, input logic [15:0] body [$]);
  logic [15:0] crc = 16'hFFFF;
  words.push_back(symbol(CODE_SOP, packet_type));
  foreach (body[i]) begin
    words.push_back({1'b0, body[i]});
    crc = crc16(crc, body[i]);
  end
  words.push_back({1'b0, crc});
  words.push_back(symbol(CODE_EOP, 0));
endfunction

int link_cycle = 0;
bit verbose = 0;
int failures = 0;

function automatic void bench_fail(input string reason);
  $display("BENCH FAIL at %0.1f ns, link cycle %0d: %s", $realtime, link_cycle, reason);
  failures++;
endfunction

// a word is counted in the link cycle of the rising edge that samples it on rx or launches it on tx
always @(posedge rx_clk) begin
  link_cycle = link_cycle + 1;
  if (model != null)
    model.cycle = link_cycle;
end

// host transmit state
word_list sending;
bit sending_data = 0;
data_record sending_record;
word_list control_queue;
host_packet packet_queue [$];
data_record write_pending [$];
data_record window [$];
int replay_position = -1;
int new_count = 0;
int credit_limit = 0;
bit credit_known = 0;
bit data_paused = 0;
bit host_manual = 1;
int host_silent_until = 0;
int credit_stall_cycles = 0;
int fault_plan [int];
bit nak_expected = 0;
int nak_expected_seq = 0;
int naks_seen = 0;
int last_eop_cycle = 0;
int marked_eop_cycle = 0;
int data_sop_cycles [$];
int data_eop_cycles [$];
bit measure_writes = 0;
int fcg_ignore_until = 0;
bit limit_fall_allowed = 0;
bit pace_requests = 1;
host_request current_request;
bit host_in_packet = 0;
bit symbols_inside = 0;
int idle_spacing = 0;
int idle_countdown = 0;
int data_quota = -1;
int host_accepted = 0;
bit reset_naks = 0;
int reset_naks_seen = 0;
bit tag_held [32] = '{default: 0};

// fcr bookkeeping
int fcr_cycles [$];
bit fcr_measured [$];
int fc_worst = -1;
int fcg_count = 0;
bit measure_fc = 0;

// host receive state
bit receive_enable = 0;
bit receiving = 0;
int receive_type = 0;
int receive_sop_cycle = 0;
int receive_unacked_at_sop = 0;
logic [15:0] receive_words [$];
int tolerate_until = 0;
int last_tx_busy_cycle = 0;
int card_expected_seq = 0;
int card_packets = 0;
int card_unacked [$];
int ack_change_cycles [$];
int ack_change_unacked [$];
logic [4143:0] history [8];
bit history_valid [8] = '{default: 0};
bit hold_acks = 0;
int read_sop_cycles [$];
int read_eop_cycles [$];
bit measure_reads = 0;
bit replay_watch = 0;
int replay_seq = 0;
int replay_nak_cycle = 0;
bit replay_measured = 0;
int replay_worst = -1;
int replays_seen = 0;
int responses_seen = 0;

// link cycles in which a RESET write is being run, set by the tests that send one
int reset_run_from = 0;
int reset_run_until = -1;

function automatic bit reset_running(input int cycle);
  return cycle >= reset_run_from && cycle <= reset_run_until;
endfunction

// blocks of a read that leave whole under the numbering from before a link reset
int prior_expected_seq = 0;
bit prior_valid = 0;

function automatic bit prior_block(input int cycle);
  int seq = receive_words[0][15:13];
  logic [4095:0] payload;
  if (!prior_valid || !reset_running(cycle) || seq != prior_expected_seq)
    return 0;
  for (int k = 0; k < 256; k++)
    payload[k*16 +: 16] = receive_words[k + 2];
  model.read_block(receive_words[0], receive_words[1], payload);
  prior_expected_seq = (seq + 1) % 8;
  return 1;
endfunction

function automatic bit credit_ok();
  int distance;
  distance = (credit_limit - new_count) & 255;
  return credit_known && distance >= 1 && distance <= 128;
endfunction

function automatic void build_data(ref word_list words, input data_record record, input bit first_time);
  logic [15:0] body [$];
  logic [15:0] crc = 16'hFFFF;
  int fault = first_time ? record.fault : FAULT_NONE;
  int number = fault == FAULT_SEQUENCE ? record.seq + 1 : record.seq;
  body.push_back({number[2:0], record.last, 7'd0, record.tag[4:0]});
  body.push_back(record.index[15:0]);
  for (int k = 0; k < 256; k++)
    body.push_back(content_word(record.content, k));
  if (fault == FAULT_SHORT)
    void'(body.pop_back());
  words.push_back(symbol(CODE_SOP, TYPE_DATA));
  foreach (body[i]) begin
    if (fault == FAULT_CUT && i == 100)
      return;
    if (fault == FAULT_RESERVED && i == 50)
      words.push_back(symbol(9, 0));
    words.push_back({1'b0, body[i]});
    crc = crc16(crc, body[i]);
  end
  if (fault == FAULT_CRC)
    crc = crc ^ 16'h0001;
  words.push_back({1'b0, crc});
  words.push_back(symbol(CODE_EOP, 0));
endfunction

// pick what goes on the lane next
function automatic void choose_next(input int cycle);
  int pick = -1;
  sending_data = 0;
  if (cycle < host_silent_until)
    return;
  if (control_queue.size() != 0) begin
    sending.push_back(control_queue.pop_front());
    return;
  end
  if (packet_queue.size() != 0 && !(pace_requests && packet_queue[0].request != null && model.requests_waiting() >= 4)) begin
    host_packet packet = packet_queue.pop_front();
    sending = packet.words;
    if (packet.request != null)
      current_request = packet.request;
    if (packet.marker) begin
      marked_eop_cycle = cycle + sending.size() - 1;
      if (packet.silent_after > 0)
        host_silent_until = marked_eop_cycle + packet.silent_after;
    end
    return;
  end
  if (data_paused || data_quota == 0)
    return;
  if (replay_position >= 0 && replay_position < window.size()) begin
    sending_record = window[replay_position];
    if (verbose)
      $display("%0d host resends data packet %0d", cycle, sending_record.seq);
    replay_position++;
    if (replay_position >= window.size())
      replay_position = -1;
    build_data(sending, sending_record, 0);
    sending_data = 1;
    return;
  end
  replay_position = -1;
  // data of held tags waits, later tags may pass it
  foreach (write_pending[i])
    if (!tag_held[write_pending[i].tag]) begin
      pick = i;
      break;
    end
  if (pick >= 0 && window.size() < 4)
    if (nak_expected && write_pending[pick].fault != FAULT_NONE)
      pick = -1;
  if (pick >= 0 && window.size() < 4) begin
    if (!credit_ok()) begin
      credit_stall_cycles++;
      return;
    end
    sending_record = write_pending[pick];
    write_pending.delete(pick);
    if (data_quota > 0)
      data_quota--;
    sending_record.seq = new_count % 8;
    sending_record.number = new_count;
    new_count++;
    window.push_back(sending_record);
    build_data(sending, sending_record, 1);
    if (sending_record.fault != FAULT_NONE) begin
      nak_expected = 1;
      nak_expected_seq = sending_record.seq;
      case (sending_record.fault)
        FAULT_CRC: model.crc_error_sent();
        FAULT_SHORT: model.malformed_sent(1, 1);
        FAULT_RESERVED: model.malformed_sent(1, 2);
        FAULT_SEQUENCE: ;
        default: begin
          word_list follow;
          model.malformed_sent(1, 1);
          current_request = model.register_access(0, REG_SCRATCH, 0);
          register_packet(follow, 2, REG_SCRATCH, 0);
          sending = {sending, follow};
        end
      endcase
      sending_record.fault = FAULT_NONE;
    end
    sending_data = 1;
  end
endfunction

// the host's own view of what the card has been told
function automatic void note_sent(input link_word word, input int cycle);
  int code = word[15:12];
  if (!word[16])
    return;
  if (code == CODE_SOP && word[3:0] == TYPE_DATA && sending_data && measure_writes)
    data_sop_cycles.push_back(cycle);
  if (code == CODE_SOP)
    host_in_packet = 1;
  if (code == CODE_EOP) begin
    host_in_packet = 0;
    if (current_request != null) begin
      model.request_arrived(current_request);
      current_request = null;
    end
    last_eop_cycle = cycle;
    if (sending_data && measure_writes)
      data_eop_cycles.push_back(cycle);
  end
  if (code == CODE_FCR) begin
    fcr_cycles.push_back(cycle);
    fcr_measured.push_back(measure_fc);
  end
  if (verbose && code != CODE_IDL && code != CODE_EOP)
    $display("%0d host sends symbol 0x%04x", cycle, word[15:0]);
  if (code == CODE_ACK || code == CODE_NAK) begin
    int position = -1;
    foreach (card_unacked[i])
      if (card_unacked[i] == word[2:0]) begin
        position = i;
        break;
      end
    if (position >= 0) begin
      ack_change_cycles.push_back(cycle);
      ack_change_unacked.push_back(card_unacked.size());
      if (ack_change_cycles.size() > 16) begin
        void'(ack_change_cycles.pop_front());
        void'(ack_change_unacked.pop_front());
      end
      if (code == CODE_NAK) begin
        replay_watch = 1;
        replay_seq = word[2:0];
        replay_nak_cycle = cycle;
        position--;
      end
      for (int i = 0; i <= position; i++)
        void'(card_unacked.pop_front());
      // an ACK after a NAK moves the expected replay on to the first packet still unacknowledged
      if (code == CODE_ACK && replay_watch) begin
        if (card_unacked.size() != 0)
          replay_seq = card_unacked[0];
        else if (receiving && receive_type == TYPE_DATA)
          replay_seq = card_expected_seq;
        else
          replay_watch = 0;
      end
    end
  end
endfunction

always @(negedge rx_clk) begin
  link_word word;
  int cycle;
  word = WORD_IDL;
  cycle = link_cycle + 1;
  if (!host_manual) begin
    if (sending.size() == 0)
      choose_next(cycle);
    if (host_in_packet && sending.size() != 0 && !sending[0][16] && symbols_inside && control_queue.size() != 0)
      word = control_queue.pop_front();
    else if (host_in_packet && sending.size() != 0 && !sending[0][16] && idle_spacing > 0 && idle_countdown == 0) begin
      idle_countdown = idle_spacing;
      word = WORD_IDL;
    end else if (sending.size() != 0) begin
      word = sending.pop_front();
      if (idle_countdown > 0)
        idle_countdown--;
    end
    {rx_ctl, rx_data} = word;
    note_sent(word, cycle);
  end
end

// host receive
function automatic void reset_host_link();
  window.delete();
  replay_position = -1;
  new_count = 0;
  host_accepted = 0;
  credit_known = 0;
  nak_expected = 0;
  card_expected_seq = 0;
  card_unacked.delete();
  foreach (history_valid[i])
    history_valid[i] = 0;
  replay_watch = 0;
  fcr_cycles.delete();
  fcr_measured.delete();
endfunction

function automatic void drop_pending(input bit only_ended);
  data_record kept [$];
  foreach (write_pending[i])
    if (only_ended && write_pending[i].entry != null && !write_pending[i].entry.finished())
      kept.push_back(write_pending[i]);
  write_pending = kept;
endfunction

// a packet of a live task is accepted only within the last limit the card announced
function automatic void packet_accepted(input data_record done, input int cycle);
  int distance = (credit_limit - done.number) & 255;
  if (done.entry != null && !done.entry.finished() && cycle >= tolerate_until && (distance < 1 || distance > 128))
    bench_fail($sformatf("card accepted data packet %0d (number %0d, tag %0d) beyond its announced limit %0d", done.seq,
                         done.number, done.tag, credit_limit));
  host_accepted++;
  done.accepted_cycle = cycle;
  if (done.entry != null)
    done.entry.blocks_sent++;
endfunction

function automatic void card_ack(input int seq, input bit nak, input int cycle);
  int position = -1;
  foreach (window[i])
    if (window[i].seq == seq) begin
      position = i;
      break;
    end
  if (nak && reset_naks) begin
    reset_naks_seen++;
    if (position != 0)
      bench_fail($sformatf("card sent NAK(%0d) during a core reset, the oldest unacknowledged packet is %0d", seq,
                           window.size() != 0 ? window[0].seq : -1));
    else
      replay_position = 0;
    return;
  end
  if (nak) begin
    naks_seen++;
    if (!nak_expected) begin
      if (cycle >= tolerate_until)
        bench_fail($sformatf("card sent NAK(%0d) with no bad data packet sent", seq));
      if (position < 0)
        return;
    end else if (seq != nak_expected_seq) begin
      bench_fail($sformatf("card sent NAK(%0d), expected NAK(%0d)", seq, nak_expected_seq));
    end
    nak_expected = 0;
    if (position < 0) begin
      bench_fail($sformatf("NAK(%0d) names no packet in the host window", seq));
      return;
    end
    for (int i = 0; i < position; i++)
      packet_accepted(window.pop_front(), cycle);
    replay_position = 0;
    return;
  end
  if (position < 0) begin
    if (cycle >= tolerate_until)
      bench_fail($sformatf("card sent ACK(%0d) for no packet in the host window", seq));
    return;
  end
  if (reset_naks && reset_naks_seen == 0)
    bench_fail($sformatf("card sent ACK(%0d) for a packet that arrived while its core was in reset", seq));
  if (nak_expected)
    for (int i = 0; i <= position; i++)
      if (window[i].seq == nak_expected_seq)
        bench_fail($sformatf("card acknowledged bad data packet %0d", nak_expected_seq));
  for (int i = 0; i <= position; i++)
    packet_accepted(window.pop_front(), cycle);
  if (replay_position >= 0) begin
    replay_position -= position + 1;
    if (replay_position < 0)
      replay_position = 0;
  end
endfunction

function automatic void card_grant(input int argument, input int cycle);
  int limit = argument[7:0];
  int ahead;
  fcg_count++;
  if (argument[11:8] != 0)
    bench_fail($sformatf("FCG argument 0x%03x has bits 11:8 set", argument));
  // every pending request older than one cycle is answered
  // latencies count from the cycle that ends with the edge taking the request, as the interface does
  while (fcr_cycles.size() != 0 && fcr_cycles[0] + 1 < cycle) begin
    int latency = cycle - fcr_cycles.pop_front() + 1;
    if (fcr_measured.pop_front() && latency > fc_worst)
      fc_worst = latency;
  end
  if (cycle < fcg_ignore_until)
    return;
  if (credit_known && ((limit - credit_limit) & 255) > 128 && !limit_fall_allowed && cycle >= tolerate_until)
    bench_fail($sformatf("credit limit fell from %0d to %0d", credit_limit, limit));
  ahead = (limit - new_count) & 255;
  if (ahead > 32 && ahead < 192 && cycle >= tolerate_until)
    bench_fail($sformatf("FCG(%0d) grants %0d packets past the %0d sent, more than 32 slots", limit, ahead, new_count));
  limit_fall_allowed = 0;
  credit_limit = limit;
  credit_known = 1;
endfunction

function automatic void card_data(input int cycle);
  int seq = receive_words[0][15:13];
  logic [4143:0] packet;
  logic [4095:0] payload;
  for (int i = 0; i < 259; i++)
    packet[i*16 +: 16] = receive_words[i];
  for (int k = 0; k < 256; k++)
    payload[k*16 +: 16] = receive_words[k + 2];
  if (verbose)
    $display("%0d card data packet %0d tag %0d index %0d, SOP in cycle %0d", cycle, seq, receive_words[0][4:0],
             receive_words[1], receive_sop_cycle);
  card_packets++;
  if (replay_watch && receive_sop_cycle >= replay_nak_cycle) begin
    if (seq == replay_seq) begin
      int latency = receive_sop_cycle - replay_nak_cycle + 1;
      replay_watch = 0;
      replays_seen++;
      if (replay_measured && latency > replay_worst)
        replay_worst = latency;
    end else if (receive_sop_cycle >= replay_nak_cycle + 9) begin
      bench_fail($sformatf("after a NAK the card sent data packet %0d where packet %0d was due again", seq, replay_seq));
      replay_watch = 0;
    end
  end
  if (seq == card_expected_seq) begin
    if (receive_unacked_at_sop >= 4)
      bench_fail($sformatf("card started data packet %0d with four packets unacknowledged", seq));
    model.read_block(receive_words[0], receive_words[1], payload);
    if (measure_reads) begin
      read_sop_cycles.push_back(receive_sop_cycle);
      read_eop_cycles.push_back(cycle);
    end
    history[seq] = packet;
    history_valid[seq] = 1;
    for (int i = 1; i <= 4; i++)
      history_valid[(seq + i) % 8] = 0;
    card_expected_seq = (seq + 1) % 8;
    card_unacked.push_back(seq);
  end else begin
    int behind = (card_expected_seq - seq) & 7;
    if (behind < 1 || behind > 4 || !history_valid[seq]) begin
      bench_fail($sformatf("card sent data packet %0d, expected %0d", seq, card_expected_seq));
      return;
    end
    if (history[seq] != packet)
      bench_fail($sformatf("replayed data packet %0d differs from the first copy", seq));
  end
  if (!hold_acks)
    control_queue.push_back(symbol(CODE_ACK, seq));
endfunction

function automatic void card_packet(input int cycle);
  int size = receive_words.size();
  logic [15:0] crc = 16'hFFFF;
  bit tolerant = cycle < tolerate_until;
  int expected_size;
  if (receive_type == TYPE_RSP)
    expected_size = 3;
  else if (receive_type == TYPE_DATA)
    expected_size = 259;
  else begin
    if (!tolerant)
      bench_fail($sformatf("card sent packet type %0d", receive_type));
    return;
  end
  // a data packet cut by a reset is judged by the lane monitor and dropped here
  if (receive_type == TYPE_DATA && reset_running(cycle) && size != expected_size)
    return;
  if (size != expected_size) begin
    if (!tolerant)
      bench_fail($sformatf("card sent packet type %0d with %0d words before EOP", receive_type, size));
    return;
  end
  for (int i = 0; i < size - 1; i++)
    crc = crc16(crc, receive_words[i]);
  if (crc != receive_words[size - 1]) begin
    if (!tolerant && !(receive_type == TYPE_DATA && reset_running(cycle)))
      bench_fail($sformatf("card packet type %0d has CRC 0x%04x, expected 0x%04x", receive_type,
                           receive_words[size - 1], crc));
    return;
  end
  if (receive_type == TYPE_RSP) begin
    task_entry entry;
    responses_seen++;
    if (verbose)
      $display("%0d card response 0x%04x 0x%04x", cycle, receive_words[0], receive_words[1]);
    model.cycle = cycle;
    entry = model.response(receive_words[0], receive_words[1]);
    if (entry != null && entry.write && entry.state == TASK_ACTIVE && receive_words[0][15:12] == RSP_WRITE_READY)
      for (int i = 0; i < entry.count; i++) begin
        data_record record = new;
        record.tag = entry.tag;
        record.index = i;
        record.last = i == entry.count - 1;
        record.content = write_content(entry.serial, i);
        record.entry = entry;
        if (fault_plan.exists(i)) begin
          record.fault = fault_plan[i];
          fault_plan.delete(i);
        end
        write_pending.push_back(record);
      end
    if (entry != null && entry.state == TASK_ENDED)
      drop_pending(1);
    return;
  end
  if (prior_block(cycle))
    return;
  if (tolerant)
    return;
  model.cycle = cycle;
  card_data(cycle);
endfunction

always @(negedge tx_clk) begin
  logic [16:0] word;
  int cycle;
  bit tolerant;
  word = {tx_ctl, tx_data};
  cycle = link_cycle;
  tolerant = cycle < tolerate_until;
  if (receive_enable) begin
    if (word != WORD_IDL)
      last_tx_busy_cycle = cycle;
    if (word[16]) begin
      int code;
      code = word[15:12];
      if (receiving && code != CODE_EOP) begin
        if (!tolerant)
          bench_fail($sformatf("card sent control word 0x%04x inside a packet", word[15:0]));
        receiving = 0;
      end
      case (code)
        CODE_IDL: if (word[11:0] != 0) bench_fail($sformatf("IDL with argument 0x%03x", word[11:0]));
        CODE_SOP: begin
          receiving = 1;
          receive_type = word[3:0];
          receive_sop_cycle = cycle;
          receive_unacked_at_sop = card_unacked.size();
          // symbols that reach the rx pins in this cycle or later cannot have been used yet
          for (int i = ack_change_cycles.size() - 1; i >= 0 && ack_change_cycles[i] >= cycle; i--) begin
            receive_unacked_at_sop = ack_change_unacked[i];
          end
          receive_words.delete();
          if (word[11:4] != 0)
            bench_fail($sformatf("SOP with argument 0x%03x", word[11:0]));
        end
        CODE_EOP: begin
          if (!receiving) begin
            if (!tolerant)
              bench_fail("card sent EOP outside a packet");
          end else begin
            receiving = 0;
            card_packet(cycle);
          end
        end
        CODE_FCG: begin
          if (verbose)
            $display("%0d card sends FCG(%0d)", cycle, word[7:0]);
          card_grant(word[11:0], cycle);
        end
        CODE_ACK, CODE_NAK: begin
          if (word[11:3] != 0)
            bench_fail($sformatf("card symbol 0x%04x has argument bits set", word[15:0]));
          if (verbose)
            $display("%0d card sends %s(%0d)", cycle, code == CODE_NAK ? "NAK" : "ACK", word[2:0]);
          if (!tolerant || cycle >= fcg_ignore_until)
            card_ack(word[2:0], code == CODE_NAK, cycle);
        end
        default: bench_fail($sformatf("card sent control code %0d", code));
      endcase
    end else if (receiving)
      receive_words.push_back(word[15:0]);
    else if (!tolerant)
      bench_fail($sformatf("card sent packet word 0x%04x outside a packet", word[15:0]));
  end
end

// requests that stay unanswered
always @(posedge rx_clk)
  if (fcr_cycles.size() != 0 && link_cycle > fcr_cycles[0] + 300) begin
    bench_fail($sformatf("FCR of link cycle %0d got no FCG", fcr_cycles[0]));
    void'(fcr_cycles.pop_front());
    void'(fcr_measured.pop_front());
  end

// test steps
task automatic send_words(input word_list words, input host_request request = null);
  host_packet packet = new;
  packet.words = words;
  packet.request = request;
  packet_queue.push_back(packet);
endtask

task automatic send_symbol(input int code, input int argument);
  control_queue.push_back(symbol(code, argument));
endtask

task automatic wait_cycles(input int count);
  repeat (count) @(posedge rx_clk);
endtask

task automatic wait_sent();
  int limit = link_cycle + 5000;
  while ((packet_queue.size() != 0 || control_queue.size() != 0 || sending.size() != 0) && link_cycle < limit)
    @(posedge rx_clk);
  if (link_cycle >= limit)
    bench_fail("host could not send its queued words");
endtask

function automatic void register_packet(ref word_list words, input int opcode, input int address, input int value);
  logic [15:0] body [$];
  body.push_back({opcode[3:0], 4'd0, address[7:0]});
  body.push_back(value[15:0]);
  frame(words, TYPE_REG, body);
endfunction

task automatic reg_write(input int address, input int value);
  word_list words;
  register_request request = model.register_access(1, address, value);
  register_packet(words, 1, address, value);
  send_words(words, address == REG_RESET ? null : request);
endtask

task automatic reg_read(input int address, output int value);
  word_list words;
  register_request request = model.register_access(0, address, 0);
  int limit;
  register_packet(words, 2, address, 0);
  send_words(words, request);
  limit = link_cycle + 20000;
  while (!request.answered && link_cycle < limit)
    @(posedge rx_clk);
  if (!request.answered)
    bench_fail($sformatf("no answer to the read of register 0x%02x", address));
  value = request.answer;
endtask

task automatic reg_check(input int address, input int expected);
  int value;
  reg_read(address, value);
  if (value != expected)
    bench_fail($sformatf("register 0x%02x reads 0x%04x, expected 0x%04x", address, value, expected));
endtask

function automatic void command_packet(ref word_list words, input int opcode, input int tag, input longint unsigned address,
                              input int count);
  logic [15:0] body [$];
  body.push_back({opcode[3:0], 7'd0, tag[4:0]});
  body.push_back(address[31:16]);
  body.push_back(address[15:0]);
  body.push_back(count[15:0]);
  frame(words, TYPE_CMD, body);
endfunction

task automatic command(input int opcode, input int tag, input longint unsigned address, input int count,
                       output task_entry entry);
  word_list words;
  entry = model.command(opcode, tag, address, count);
  command_packet(words, opcode, tag, address, count);
  send_words(words, entry);
endtask

task automatic wait_answer(input task_entry entry);
  int limit = link_cycle + 20000;
  while (entry.state == TASK_ANSWER && link_cycle < limit)
    @(posedge rx_clk);
  if (entry.state == TASK_ANSWER)
    bench_fail($sformatf("command for tag %0d got no answer", entry.tag));
endtask

task automatic wait_finished(input task_entry entry, input int cycles);
  int limit = link_cycle + cycles;
  while (!entry.finished() && link_cycle < limit)
    @(posedge rx_clk);
  if (!entry.finished())
    bench_fail($sformatf("tag %0d (blocks %0d..%0d) did not finish within %0d link cycles, state %0d", entry.tag,
                         entry.address, entry.address + entry.count - 1, cycles, entry.state));
endtask

task automatic wait_state(input task_entry entry, input int state, input int cycles);
  int limit = link_cycle + cycles;
  while (entry.state != state && link_cycle < limit)
    @(posedge rx_clk);
  if (entry.state != state)
    bench_fail($sformatf("tag %0d did not reach state %0d within %0d link cycles", entry.tag, state, cycles));
endtask

task automatic wait_window_empty();
  int limit = link_cycle + 20000;
  while ((window.size() != 0 || write_pending.size() != 0) && link_cycle < limit)
    @(posedge rx_clk);
  if (window.size() != 0 || write_pending.size() != 0)
    bench_fail("host data packets stayed unacknowledged");
endtask

// idle lane both ways for the given number of cycles
task automatic wait_tx_quiet(input int cycles);
  int limit = link_cycle + 40000;
  while ((link_cycle - last_tx_busy_cycle < cycles || receiving) && link_cycle < limit)
    @(posedge rx_clk);
endtask

task automatic flow_request();
  send_symbol(CODE_FCR, 0);
endtask

task automatic wait_credit();
  int limit = link_cycle + 2000;
  while (!credit_known && link_cycle < limit)
    @(posedge rx_clk);
  if (!credit_known)
    bench_fail("no FCG after FCR");
endtask
