function automatic logic [15:0] content_word(input int unsigned content, input int index);
  int unsigned x;
  x = content * 32'h9E3779B1 ^ (index * 32'h85EBCA77 + 32'h165667B1);
  x = x ^ (x >> 15);
  x = x * 32'h2C1B3C6D;
  x = x ^ (x >> 12);
  x = x * 32'h297A2D39;
  x = x ^ (x >> 15);
  return x[15:0];
endfunction

function automatic logic [4095:0] content_block(input int unsigned content);
  logic [4095:0] block;
  for (int k = 0; k < 256; k++)
    block[k*16 +: 16] = content_word(content, k);
  return block;
endfunction

function automatic int unsigned initial_content(input longint unsigned address);
  return {4'hF, address[27:0]};
endfunction

function automatic int unsigned write_content(input int serial, input int index);
  return {4'h1, serial[11:0], index[15:0]};
endfunction

class flash_store;
  logic [4095:0] blocks [longint unsigned];
  int program_port [longint unsigned];
  int programs [2] = '{0, 0};
  int reads [2] = '{0, 0};
  int cross_port_reads = 0;

  function logic [4095:0] read(input longint unsigned address);
    if (blocks.exists(address))
      return blocks[address];
    return content_block(initial_content(address));
  endfunction

  function void commit(input longint unsigned address, input logic [4095:0] data, input int port);
    blocks[address] = data;
    program_port[address] = port;
    programs[port]++;
  endfunction

  function void note_read(input longint unsigned address, input int port);
    reads[port]++;
    if (program_port.exists(address) && program_port[address] != port)
      cross_port_reads++;
  endfunction
endclass

// task states
localparam int TASK_ANSWER = 0;
localparam int TASK_QUEUED = 1;
localparam int TASK_ACTIVE = 2;
localparam int TASK_DONE = 3;
localparam int TASK_ENDED = 4;
localparam int TASK_REJECTED = 5;
localparam int TASK_LOST = 6;

// response codes
localparam int RSP_ACCEPTED = 1;
localparam int RSP_REJECTED = 2;
localparam int RSP_WRITE_READY = 3;
localparam int RSP_COMPLETE = 4;
localparam int RSP_REG_DATA = 5;
localparam int RSP_REG_WRITTEN = 6;
localparam int RSP_ERROR = 7;

// registers
localparam int REG_ID = 8'h00;
localparam int REG_CONTROL = 8'h01;
localparam int REG_STATUS = 8'h02;
localparam int REG_RESET = 8'h03;
localparam int REG_CRC_ERRORS = 8'h04;
localparam int REG_BAD_PACKETS = 8'h05;
localparam int REG_TASKS = 8'h06;
localparam int REG_SLOTS = 8'h07;
localparam int REG_DROPPED = 8'h08;
localparam int REG_SCRATCH = 8'h09;

// a command or register access that waits in the card until it is answered
class host_request;
  bit arrived = 0;
  bit answered = 0;
  bit refusable = 0;
  bit refused = 0;
  int answer_number = 0;
endclass

class task_entry extends host_request;
  int serial = 0;
  int opcode = 0;
  bit write = 0;
  int tag = 0;
  longint unsigned address = 0;
  int count = 0;
  int state = 0;
  int answer_code = 0;
  int answer_value = 0;
  int code_seen = 0;
  int value_seen = 0;
  int next_index = 0;
  int blocks_sent = 0;
  bit reset_may_end = 0;
  bit error2_allowed = 0;
  int dispatch_cycle = 0;

  function bit overlaps(input task_entry other);
    return address <= other.address + other.count - 1 && other.address <= address + count - 1;
  endfunction

  function bit covers(input longint unsigned block);
    return block >= address && block <= address + count - 1;
  endfunction

  function bit finished();
    return state == TASK_DONE || state == TASK_ENDED || state == TASK_REJECTED || state == TASK_LOST;
  endfunction
endclass

class register_request extends host_request;
  int address = 0;
  bit write = 0;
  int value = 0;
  int answer = 0;
  bit exact = 0;
  int expected = 0;
  int required_mask = 0;
  int allowed_mask = 0;
  bit droppable = 0;
  bit forgotten = 0;
endclass

class reference_model;
  flash_store store;
  task_entry tasks [$];
  task_entry by_tag [32];
  register_request register_requests [$];
  int serial = 0;
  int failures = 0;
  int cycle = 0;

  bit [15:0] control = 0;
  bit [15:0] scratch = 0;
  bit [15:0] status_required = 0;
  bit [15:0] status_allowed = 0;
  int crc_errors = 0;
  int bad_packets_low = 0;
  int bad_packets_high = 0;

  int error1_expected = 0;
  int error1_mergeable = 0;
  host_request requests [$];
  int refused = 0;
  int refusal_errors = 0;
  int error3_expected [32] = '{default: 0};
  int error2_expected [32] = '{default: 0};
  int responses = 0;
  int lost_grace_until = 0;
  int completes = 0;
  int writes_ready = 0;

  function new(input flash_store die_store);
    store = die_store;
    reset_core();
  endfunction

  function void fail(input string reason);
    $display("BENCH FAIL at %0.1f ns, link cycle %0d: %s", $realtime, cycle, reason);
    failures++;
  endfunction

  function void reset_core();
    control = 16'h0000;
    scratch = 0;
    status_required = 0;
    status_allowed = 0;
    crc_errors = 0;
    bad_packets_low = 0;
    bad_packets_high = 0;
  endfunction

  // every task is lost without a response
  function void core_reset();
    reset_core();
    foreach (by_tag[t])
      if (by_tag[t] != null) begin
        if (!by_tag[t].finished())
          by_tag[t].state = TASK_LOST;
        by_tag[t] = null;
        error2_expected[t] = 0;
        error3_expected[t] = 0;
      end
    foreach (tasks[i])
      if (tasks[i].state == TASK_ANSWER) begin
        tasks[i].state = TASK_LOST;
        tasks[i].answered = 1;
      end
    foreach (register_requests[i])
      if (!register_requests[i].answered && !register_requests[i].droppable)
        fail($sformatf("register request to 0x%02x unanswered at a core reset", register_requests[i].address));
    for (int i = register_requests.size() - 1; i >= 0; i--)
      if (register_requests[i].answered || !register_requests[i].droppable)
        register_requests.delete(i);
    requests.delete();
  endfunction

  // answers to requests ahead of a RESET write may be lost, so once the domain is back they are no longer awaited
  function void forget_droppable();
    foreach (register_requests[i])
      if (register_requests[i].droppable && !register_requests[i].answered) begin
        register_requests[i].answered = 1;
        register_requests[i].forgotten = 1;
      end
  endfunction

  // a queued task that nothing older blocks may have been dispatched unseen
  function bit dispatchable(input task_entry entry);
    foreach (tasks[i])
      if (tasks[i].serial < entry.serial && !tasks[i].finished() && tasks[i].state != TASK_ANSWER &&
          tasks[i].overlaps(entry))
        return 0;
    return 1;
  endfunction

  function void link_reset();
    status_required |= 16'h0001;
    status_allowed |= 16'h000c;
    foreach (by_tag[t])
      if (by_tag[t] != null && (by_tag[t].state == TASK_ACTIVE ||
                                (by_tag[t].state == TASK_QUEUED && dispatchable(by_tag[t]))))
        by_tag[t].reset_may_end = 1;
  endfunction

  function void flash_reset();
    status_required |= 16'h0002;
    status_allowed |= 16'h000c;
    foreach (by_tag[t])
      if (by_tag[t] != null && (by_tag[t].state == TASK_ACTIVE || by_tag[t].state == TASK_QUEUED))
        by_tag[t].reset_may_end = 1;
  endfunction

  function void chip_reset();
    core_reset();
    error1_expected = 0;
  endfunction

  // commands
  function task_entry command(input int opcode, input int tag, input longint unsigned address, input int count);
    task_entry entry = new;
    serial++;
    entry.serial = serial;
    entry.opcode = opcode;
    entry.write = opcode == 1;
    entry.tag = tag;
    entry.address = address;
    entry.count = count;
    entry.state = TASK_ANSWER;
    if (opcode != 1 && opcode != 2) begin
      entry.answer_code = RSP_REJECTED;
      entry.answer_value = 2;
    end else if (by_tag[tag] != null) begin
      entry.answer_code = RSP_REJECTED;
      entry.answer_value = 1;
    end else if (count == 0 || address + count - 1 > 64'hFFFF_FFFF) begin
      entry.answer_code = RSP_REJECTED;
      entry.answer_value = 3;
    end else if (entry.write && !control[0]) begin
      entry.answer_code = RSP_REJECTED;
      entry.answer_value = 4;
    end else begin
      entry.answer_code = RSP_ACCEPTED;
      entry.answer_value = 0;
      by_tag[tag] = entry;
    end
    tasks.push_back(entry);
    requests.push_back(entry);
    return entry;
  endfunction

  function register_request register_access(input bit write, input int address, input int value);
    register_request request = new;
    request.address = address;
    request.write = write;
    request.value = value;
    request.exact = 1;
    if (write) begin
      request.expected = value;
      case (address)
        REG_CONTROL: control = value;
        REG_SCRATCH: scratch = value;
        REG_STATUS: begin
          status_required &= ~value[15:0];
          status_allowed &= ~value[15:0];
        end
        default: ;
      endcase
    end else begin
      case (address)
        REG_ID: request.expected = 16'h5532;
        REG_CONTROL: request.expected = control;
        REG_SCRATCH: request.expected = scratch;
        REG_STATUS: begin
          request.exact = 0;
          request.required_mask = status_required;
          request.allowed_mask = status_required | status_allowed;
        end
        REG_CRC_ERRORS, REG_BAD_PACKETS, REG_TASKS, REG_SLOTS, REG_DROPPED: request.exact = 0;
        default: request.expected = 0;
      endcase
      if (address == REG_CRC_ERRORS) begin
        request.required_mask = crc_errors;
        request.allowed_mask = crc_errors;
      end
      if (address == REG_BAD_PACKETS) begin
        request.required_mask = bad_packets_low;
        request.allowed_mask = bad_packets_high;
      end
    end
    if (!(write && address == REG_RESET)) begin
      register_requests.push_back(request);
      requests.push_back(request);
    end
    return request;
  endfunction

  // four requests may wait in the card, a later one may be refused with ERROR 1
  function int requests_waiting();
    int count = 0;
    foreach (requests[i])
      if (requests[i].arrived && !requests[i].answered)
        count++;
    return count;
  endfunction

  function void request_arrived(input host_request request);
    if (requests_waiting() >= 4)
      request.refusable = 1;
    request.arrived = 1;
    while (requests.size() != 0 && requests[0].answered)
      void'(requests.pop_front());
  endfunction

  function void refuse(input host_request request);
    task_entry entry;
    request.answered = 1;
    request.refused = 1;
    refused++;
    if ($cast(entry, request)) begin
      entry.state = TASK_REJECTED;
      if (by_tag[entry.tag] == entry)
        by_tag[entry.tag] = null;
    end
  endfunction

  // refusable requests still unanswered once the card has gone quiet were refused
  function int settle_refusals();
    int count = 0;
    foreach (requests[i])
      if (requests[i].arrived && !requests[i].answered && requests[i].refusable) begin
        refuse(requests[i]);
        count++;
      end
    for (int i = register_requests.size() - 1; i >= 0; i--)
      if (register_requests[i].answered)
        register_requests.delete(i);
    return count;
  endfunction

  function int refusals_open();
    int count = refused;
    foreach (requests[i])
      if (requests[i].arrived && !requests[i].answered && requests[i].refusable)
        count++;
    return count;
  endfunction

  // link events the card must count
  function void crc_error_sent();
    crc_errors++;
    status_required |= 16'h0010;
  endfunction

  function void malformed_sent(input int low, input int high);
    bad_packets_low += low;
    bad_packets_high += high;
    if (low > 0)
      status_required |= 16'h0020;
    else
      status_allowed |= 16'h0020;
  endfunction

  function void reserved_symbols_sent(input int count);
    bad_packets_low += count;
    bad_packets_high += count;
    status_allowed |= 16'h0020;
  endfunction

  // dispatch order
  function void check_dispatch(input task_entry entry, input string evidence);
    foreach (tasks[i])
      if (tasks[i].serial < entry.serial && tasks[i] != entry && !tasks[i].finished() &&
          tasks[i].state != TASK_ANSWER && tasks[i].overlaps(entry))
        fail($sformatf("%s for tag %0d (blocks %0d..%0d) before older tag %0d (blocks %0d..%0d) completed",
                       evidence, entry.tag, entry.address, entry.address + entry.count - 1,
                       tasks[i].tag, tasks[i].address, tasks[i].address + tasks[i].count - 1));
    entry.dispatch_cycle = cycle;
  endfunction

  // newest older write that covers the block decides its content
  function bit expected_content(input longint unsigned block, input int before_serial, output int unsigned content);
    for (int i = tasks.size() - 1; i >= 0; i--)
      if (tasks[i].serial < before_serial && tasks[i].write && tasks[i].covers(block)) begin
        if (tasks[i].state == TASK_DONE) begin
          content = write_content(tasks[i].serial, int'(block - tasks[i].address));
          return 1;
        end
        if (tasks[i].state == TASK_ENDED || tasks[i].state == TASK_LOST)
          return 0;
        if (tasks[i].state != TASK_REJECTED)
          return 0;
      end
    content = initial_content(block);
    return 1;
  endfunction

  function void check_store(input longint unsigned block, input int unsigned content, input string what);
    logic [4095:0] seen;
    logic [4095:0] expected;
    seen = store.read(block);
    expected = content_block(content);
    if (seen != expected)
      for (int j = 0; j < 512; j++)
        if (seen[j*8 +: 8] != expected[j*8 +: 8]) begin
          fail($sformatf("%s: die block %0d byte %0d is 0x%02x, expected 0x%02x", what, block, j,
                         seen[j*8 +: 8], expected[j*8 +: 8]));
          break;
        end
  endfunction

  // responses
  function bit lost_tag(input int tag);
    for (int i = tasks.size() - 1; i >= 0; i--)
      if (tasks[i].tag == tag)
        return tasks[i].state == TASK_LOST;
    return 0;
  endfunction

  function task_entry response(input int word0, input int value);
    int code = word0[15:12];
    int tag = word0[7:0];
    task_entry entry;
    responses++;
    // responses already on their way when a core reset struck
    if (code != RSP_REG_DATA && code != RSP_REG_WRITTEN && tag < 32 && by_tag[tag] == null && lost_tag(tag) &&
        cycle < lost_grace_until)
      return null;
    if (word0[11:8] != 0)
      fail($sformatf("response word 0x%04x has reserved bits 11:8 set", word0));
    case (code)
      RSP_REG_DATA, RSP_REG_WRITTEN: begin
        register_request request;
        int position = 0;
        // lost answers to requests ahead of a RESET write
        while (register_requests.size() != 0 && register_requests[0].droppable &&
               (code != (register_requests[0].write ? RSP_REG_WRITTEN : RSP_REG_DATA) ||
                tag != register_requests[0].address)) begin
          register_requests[0].answered = 1;
          void'(register_requests.pop_front());
        end
        if (register_requests.size() == 0) begin
          fail($sformatf("register response code %0d address 0x%02x value 0x%04x with no request", code, tag, value));
          return null;
        end
        foreach (register_requests[i]) begin
          register_request candidate = register_requests[i];
          if (!candidate.refusable)
            break;
          if (code == (candidate.write ? RSP_REG_WRITTEN : RSP_REG_DATA) && tag == candidate.address &&
              (!candidate.write || value == candidate.value)) begin
            position = i;
            break;
          end
        end
        for (int i = 0; i < position; i++)
          refuse(register_requests.pop_front());
        request = register_requests.pop_front();
        request.answered = 1;
        request.answer = value;
        request.answer_number = responses;
        if (code != (request.write ? RSP_REG_WRITTEN : RSP_REG_DATA) || tag != request.address)
          fail($sformatf("register response code %0d address 0x%02x, expected code %0d address 0x%02x",
                         code, tag, request.write ? RSP_REG_WRITTEN : RSP_REG_DATA, request.address));
        else if (request.exact && value != request.expected)
          fail($sformatf("register 0x%02x %s 0x%04x, expected 0x%04x", tag, request.write ? "written" : "reads",
                         value, request.expected));
        else if (!request.exact && (request.address == REG_STATUS || request.address == REG_CRC_ERRORS) &&
                 ((value & request.required_mask) != request.required_mask || (value & ~request.allowed_mask) != 0))
          fail($sformatf("register 0x%02x reads 0x%04x, bits 0x%04x required and 0x%04x allowed", tag, value,
                         request.required_mask, request.allowed_mask));
        else if (!request.exact && request.address == REG_CRC_ERRORS && value != crc_errors)
          fail($sformatf("CRC_ERRORS reads %0d, expected %0d", value, crc_errors));
        else if (!request.exact && request.address == REG_BAD_PACKETS &&
                 (value < request.required_mask || value > request.allowed_mask))
          fail($sformatf("BAD_PACKETS reads %0d, expected %0d to %0d", value, request.required_mask, request.allowed_mask));
        return null;
      end
      RSP_ACCEPTED, RSP_REJECTED: begin
        foreach (tasks[i])
          if (tasks[i].state == TASK_ANSWER && tasks[i].tag == tag) begin
            entry = tasks[i];
            break;
          end
        if (entry == null) begin
          fail($sformatf("answer code %0d value %0d for tag %0d with no command waiting", code, value, tag));
          return null;
        end
        entry.answered = 1;
        entry.answer_number = responses;
        entry.code_seen = code;
        entry.value_seen = value;
        if (code != entry.answer_code || value != entry.answer_value)
          fail($sformatf("command tag %0d answered code %0d value %0d, expected code %0d value %0d", tag, code, value,
                         entry.answer_code, entry.answer_value));
        // a clearing write still on its way may have acted before or after this rejection was loaded
        if (code == RSP_REJECTED && value == 4) begin
          status_allowed |= 16'h0080;
          if (!status_clear_waiting(16'h0080))
            status_required |= 16'h0080;
        end
        entry.state = (code == RSP_ACCEPTED) ? TASK_QUEUED : TASK_REJECTED;
        if (code == RSP_REJECTED && by_tag[tag] == entry)
          by_tag[tag] = null;
        return entry;
      end
      RSP_WRITE_READY: begin
        entry = by_tag[tag];
        writes_ready++;
        if (entry == null || entry.state != TASK_QUEUED || !entry.write) begin
          fail($sformatf("WRITE_READY for tag %0d, which holds no queued write", tag));
          return null;
        end
        if (value != entry.count)
          fail($sformatf("WRITE_READY tag %0d value %0d, expected the count %0d", tag, value, entry.count));
        check_dispatch(entry, "WRITE_READY");
        entry.state = TASK_ACTIVE;
        return entry;
      end
      RSP_COMPLETE: begin
        entry = by_tag[tag];
        completes++;
        if (entry == null || entry.state != TASK_ACTIVE) begin
          fail($sformatf("COMPLETE for tag %0d, which holds no dispatched task", tag));
          return null;
        end
        if (value != 0)
          fail($sformatf("COMPLETE tag %0d value %0d", tag, value));
        if (entry.write) begin
          if (entry.blocks_sent != entry.count)
            fail($sformatf("COMPLETE tag %0d after %0d of %0d blocks were acknowledged", tag, entry.blocks_sent, entry.count));
          for (int i = 0; i < entry.count; i++)
            check_store(entry.address + i, write_content(entry.serial, i), $sformatf("COMPLETE tag %0d", tag));
        end else begin
          if (entry.next_index != entry.count)
            fail($sformatf("COMPLETE tag %0d after %0d of %0d blocks", tag, entry.next_index, entry.count));
        end
        entry.state = TASK_DONE;
        by_tag[tag] = null;
        return entry;
      end
      RSP_ERROR: begin
        if (value == 1) begin
          if (tag != 0)
            fail($sformatf("ERROR 1 with tag %0d", tag));
          if (error1_expected > 0)
            error1_expected--;
          else if (error1_mergeable > 0)
            error1_mergeable--;
          else if (refusal_errors < refusals_open())
            refusal_errors++;
          else
            fail("ERROR 1 with no bad packet sent and no request that could be refused");
          return null;
        end
        if (tag > 31) begin
          fail($sformatf("ERROR %0d with tag %0d", value, tag));
          return null;
        end
        if (value == 2) begin
          if (error2_expected[tag] > 0)
            error2_expected[tag]--;
          else if (!(tag_error2_allowed(tag)))
            fail($sformatf("ERROR 2 for tag %0d with no such data packet sent", tag));
          return null;
        end
        if (value == 3) begin
          if (error3_expected[tag] > 0)
            error3_expected[tag]--;
          else
            fail($sformatf("ERROR 3 for tag %0d with no such data packet sent", tag));
          return null;
        end
        if (value == 4) begin
          entry = by_tag[tag];
          if (entry == null || !entry.reset_may_end) begin
            fail($sformatf("ERROR 4 for tag %0d, which no reset could end", tag));
            return null;
          end
          status_required |= 16'h0008;
          entry.state = TASK_ENDED;
          entry.error2_allowed = 1;
          by_tag[tag] = null;
          return entry;
        end
        fail($sformatf("ERROR %0d for tag %0d", value, tag));
        return null;
      end
      default: fail($sformatf("response with code %0d", code));
    endcase
    return null;
  endfunction

  function bit status_clear_waiting(input int bits);
    foreach (register_requests[i])
      if (register_requests[i].write && register_requests[i].address == REG_STATUS &&
          (register_requests[i].value & bits) != 0)
        return 1;
    return 0;
  endfunction

  // data for a task that a reset ended may still be in flight
  function bit tag_error2_allowed(input int tag);
    for (int i = tasks.size() - 1; i >= 0; i--)
      if (tasks[i].tag == tag && tasks[i].state != TASK_REJECTED && tasks[i].state != TASK_ANSWER)
        return tasks[i].error2_allowed || tasks[i].state == TASK_LOST;
    return 0;
  endfunction

  function void read_block(input int header0, input int index, input logic [4095:0] payload);
    int tag = header0[4:0];
    bit last = header0[12];
    task_entry entry = by_tag[tag];
    int unsigned content;
    if (header0[11:5] != 0)
      fail($sformatf("data packet header 0x%04x has reserved bits set", header0));
    if (entry == null && lost_tag(tag) && cycle < lost_grace_until)
      return;
    if (entry == null || entry.write || (entry.state != TASK_QUEUED && entry.state != TASK_ACTIVE)) begin
      fail($sformatf("data packet for tag %0d, which holds no read task", tag));
      return;
    end
    if (entry.state == TASK_QUEUED) begin
      check_dispatch(entry, "read data");
      entry.state = TASK_ACTIVE;
    end
    if (index != entry.next_index) begin
      fail($sformatf("read tag %0d sent block index %0d, expected %0d", tag, index, entry.next_index));
      return;
    end
    if (last != (index == entry.count - 1))
      fail($sformatf("read tag %0d block %0d has last flag %0d", tag, index, last));
    if (expected_content(entry.address + index, entry.serial, content)) begin
      logic [4095:0] expected = content_block(content);
      if (payload != expected)
        for (int k = 0; k < 256; k++)
          if (payload[k*16 +: 16] != expected[k*16 +: 16]) begin
            fail($sformatf("read tag %0d block %0d (address %0d) word %0d is 0x%04x, expected 0x%04x", tag, index,
                           entry.address + index, k, payload[k*16 +: 16], expected[k*16 +: 16]));
            break;
          end
    end
    entry.next_index++;
  endfunction

  // end of run
  function void final_check();
    longint unsigned blocks [longint unsigned];
    int unsigned content;
    foreach (tasks[i])
      if (tasks[i].write && tasks[i].state != TASK_REJECTED)
        for (int b = 0; b < tasks[i].count; b++)
          blocks[tasks[i].address + b] = 1;
    foreach (blocks[b])
      if (expected_content(b, serial + 1, content))
        check_store(b, content, "end of run");
    void'(settle_refusals());
    if (refused > 0 && refusal_errors == 0)
      fail($sformatf("%0d requests refused with no ERROR 1", refused));
    foreach (tasks[i])
      if (tasks[i].state == TASK_ANSWER || tasks[i].state == TASK_QUEUED || tasks[i].state == TASK_ACTIVE)
        fail($sformatf("tag %0d (command %0d) never finished, state %0d", tasks[i].tag, tasks[i].serial, tasks[i].state));
    foreach (register_requests[i])
      if (!register_requests[i].forgotten)
        fail($sformatf("register request to 0x%02x never answered", register_requests[i].address));
    if (error1_expected != 0)
      fail($sformatf("%0d ERROR 1 responses missing", error1_expected));
    foreach (error2_expected[t])
      if (error2_expected[t] != 0)
        fail($sformatf("ERROR 2 for tag %0d missing", t));
    foreach (error3_expected[t])
      if (error3_expected[t] != 0)
        fail($sformatf("ERROR 3 for tag %0d missing", t));
  endfunction
endclass
