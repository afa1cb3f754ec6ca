`timescale 1ns/1ps

module link_stop_at_grant_tb;

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 3;
  localparam int TASKS = 5;
  localparam int PACKETS = 4;
  localparam int SLOT_FREE = 0;
  localparam int SLOT_FILLING = 1;
  localparam int RESPONSE_COMPLETE = 4;
  localparam int RESPONSE_ERROR = 7;
  localparam int REFERENCE_LIMIT = 20000;

  // sweep point and limits
  int block = 0;
  int offset = 0;
  int bound = 2000;
  // +read aims the stop at the read grant of a block of the read task (tag 6) in place of the
  // fill grant of a block of the first write (tag 3)
  bit read_kind = 0;
  string kind_label = "";
  int flash_cycles = 400;
  bit trace = 0;

  // clocks as in the chip bench
  realtime core_period = 8.695;
  realtime rx_period = 12.82;
  realtime flash_period = 20.0;

  logic core_clk_pad = 0;
  logic rx_clk_pad = 0;
  logic flash_clk_pad = 0;
  logic rst_n_pad = 0;
  logic [2:0] soft_reset_request = 3'd0;

  initial begin
    #(0.37);
    forever #(core_period / 2) core_clk_pad = ~core_clk_pad;
  end

  initial begin
    #(1.91);
    forever #(rx_period / 2) rx_clk_pad = ~rx_clk_pad;
  end

  initial begin
    #(4.63);
    forever #(flash_period / 2) flash_clk_pad = ~flash_clk_pad;
  end

  // sequencer
  wire [3:0] core_clk_group;
  wire [3:0] link_clk_group;
  wire [3:0] flash_clk_group;
  wire core_rst_n;
  wire link_rst_n;
  wire flash_rst_n;
  wire link_stop;
  wire core_link_stop;
  wire core_flash_stop;
  wire [3:0] core_flash_fifo_stop;
  wire flash_stop;
  wire link_reset_done;
  wire flash_reset_done;
  wire tx_clk_out;
  wire fa_dqs_out;
  wire fb_dqs_out;
  wire test_mode_core;
  wire test_mode_link;
  wire test_mode_flash;
  wire scan_enable_out;

  clock_reset u_clock_reset (
    .core_clk_pad         (core_clk_pad),
    .rx_clk_pad           (rx_clk_pad),
    .flash_clk_pad        (flash_clk_pad),
    .rst_n_pad            (rst_n_pad),
    .test_mode            (1'b0),
    .scan_enable          (1'b0),
    .core_clk_group       (core_clk_group),
    .link_clk_group       (link_clk_group),
    .flash_clk_group      (flash_clk_group),
    .core_rst_n           (core_rst_n),
    .link_rst_n           (link_rst_n),
    .flash_rst_n          (flash_rst_n),
    .link_stop            (link_stop),
    .link_stop_done       (link_stop),
    .link_fifo_stopped    ({3{link_stop}}),
    .flash_fifo_stopped   ({4{flash_stop}}),
    .core_link_stop       (core_link_stop),
    .core_flash_stop      (core_flash_stop),
    .core_flash_fifo_stop (core_flash_fifo_stop),
    .flash_stop           (flash_stop),
    .soft_reset_request   (soft_reset_request),
    .link_reset_done      (link_reset_done),
    .flash_reset_done     (flash_reset_done),
    .tx_clk_out           (tx_clk_out),
    .fa_dqs_out           (fa_dqs_out),
    .fb_dqs_out           (fb_dqs_out),
    .test_mode_core       (test_mode_core),
    .test_mode_link       (test_mode_link),
    .test_mode_flash      (test_mode_flash),
    .scan_enable_out      (scan_enable_out)
  );

  // engine
  wire clk = core_clk_group[0];
  logic dispatch_valid;
  wire dispatch_ready;
  logic [4:0] dispatch_tag;
  logic dispatch_write;
  logic [31:0] dispatch_address;
  logic [15:0] dispatch_count;
  wire retire_valid;
  wire [4:0] retire_tag;
  wire engine_response_valid;
  wire [3:0] engine_response_code;
  wire [7:0] engine_response_tag;
  wire [15:0] engine_response_value;
  wire response_ready;
  logic payload_valid;
  wire payload_ready;
  logic [17:0] payload_data;
  wire transmit_valid;
  wire [18:0] transmit_data;
  wire [5:0] reserve_gray;
  wire [5:0] slots_free;
  wire [5:0] slots_reserved;
  wire dropped_event;
  wire die_failure_event;
  wire [2:0] link_bank;
  wire link_enable;
  wire link_write;
  wire [8:0] link_address;
  wire [31:0] link_write_data;
  wire job_a_valid;
  wire job_a_write;
  wire [1:0] job_a_slot;
  wire [1:0] job_a_bank;
  wire [31:0] job_a_block;
  logic done_a_valid;
  wire job_b_valid;
  wire job_b_write;
  wire [1:0] job_b_slot;
  wire [1:0] job_b_bank;
  wire [31:0] job_b_block;
  logic done_b_valid;

  // read data is not checked, so the banks are left out
  burst_engine #(.SCOREBOARD_DEPTH(DEPTH)) u_burst_engine (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .core_link_stop        (core_link_stop),
    .core_flash_stop       (core_flash_stop),
    .dispatch_valid        (dispatch_valid),
    .dispatch_ready        (dispatch_ready),
    .dispatch_tag          (dispatch_tag),
    .dispatch_write        (dispatch_write),
    .dispatch_address      (dispatch_address),
    .dispatch_count        (dispatch_count),
    .retire_valid          (retire_valid),
    .retire_tag            (retire_tag),
    .engine_response_valid (engine_response_valid),
    .engine_response_ready (1'b1),
    .engine_response_code  (engine_response_code),
    .engine_response_tag   (engine_response_tag),
    .engine_response_value (engine_response_value),
    .response_valid        (1'b0),
    .response_ready        (response_ready),
    .response_word0        (16'd0),
    .response_word1        (16'd0),
    .response_started      (1'b0),
    .payload_valid         (payload_valid),
    .payload_ready         (payload_ready),
    .payload_data          (payload_data),
    .transmit_valid        (transmit_valid),
    .transmit_ready        (1'b1),
    .transmit_data         (transmit_data),
    .reserve_gray          (reserve_gray),
    .slots_free            (slots_free),
    .slots_reserved        (slots_reserved),
    .dropped_event         (dropped_event),
    .die_failure_event     (die_failure_event),
    .link_bank             (link_bank),
    .link_enable           (link_enable),
    .link_write            (link_write),
    .link_address          (link_address),
    .link_write_data       (link_write_data),
    .link_read_data        (32'd0),
    .job_a_valid           (job_a_valid),
    .job_a_ready           (1'b1),
    .job_a_write           (job_a_write),
    .job_a_slot            (job_a_slot),
    .job_a_bank            (job_a_bank),
    .job_a_block           (job_a_block),
    .done_a_valid          (done_a_valid),
    .done_a_status         (2'd0),
    .job_b_valid           (job_b_valid),
    .job_b_ready           (1'b1),
    .job_b_write           (job_b_write),
    .job_b_slot            (job_b_slot),
    .job_b_bank            (job_b_bank),
    .job_b_block           (job_b_block),
    .done_b_valid          (done_b_valid),
    .done_b_status         (2'd0)
  );

  // tasks: three before the stop, a write and a read after it
  int task_tag [TASKS] = '{3, 9, 6, 12, 14};
  bit task_is_write [TASKS] = '{1, 1, 0, 1, 0};
  int task_blocks [TASKS] = '{2, 1, 2, 1, 1};
  int task_address [TASKS] = '{32'h100, 32'h200, 32'h900, 32'h300, 32'h940};
  int first_tasks = 3;

  // data packets in sending order, as task and block index
  int packet_task [PACKETS] = '{1, 0, 0, 3};
  int packet_block [PACKETS] = '{0, 0, 1, 0};
  int first_packets = 3;

  // cycles of the engine clock since core_rst_n rose
  int cycle;
  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;

  // phase two starts once the main process allows it
  bit second_release = 0;
  int second_from = 0;

  // dispatch in task order
  int dispatch_next;
  always @* begin
    dispatch_valid = core_rst_n && cycle >= 10 && dispatch_next < TASKS &&
                     (dispatch_next < first_tasks || (second_release && cycle >= second_from));
    dispatch_tag = task_tag[dispatch_next % TASKS];
    dispatch_write = task_is_write[dispatch_next % TASKS];
    dispatch_address = task_address[dispatch_next % TASKS];
    dispatch_count = task_blocks[dispatch_next % TASKS];
  end

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      dispatch_next <= 0;
    else if (dispatch_valid && dispatch_ready)
      dispatch_next <= dispatch_next + 1;

  // payload words, one a cycle: header word 0, header word 1, 256 payload words, then the end
  int packet_next;
  int packet_word;
  int packet_tag;
  int packet_index;
  always @* begin
    payload_valid = core_rst_n && packet_next < PACKETS && cycle >= 60 &&
                    (packet_next < first_packets || (second_release && dispatch_next == TASKS));
    packet_tag = task_tag[packet_task[packet_next % PACKETS]];
    packet_index = packet_block[packet_next % PACKETS];
    if (packet_word == 0)
      payload_data = {2'd0, 11'd0, packet_tag[4:0]};
    else if (packet_word == 1)
      payload_data = {2'd1, packet_index[15:0]};
    else if (packet_word < 258)
      payload_data = {2'd2, packet_word[7:0], packet_word[7:0]};
    else
      payload_data = {2'd3, 16'd1};
  end

  // the link drops its packet in flight and every packet of a task that the stop ends
  logic stop_before;
  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      packet_next <= 0;
      packet_word <= 0;
      stop_before <= 0;
    end else begin
      stop_before <= core_link_stop;
      if (core_link_stop && !stop_before) begin
        packet_next <= packet_next < first_packets ? first_packets : packet_next;
        packet_word <= packet_next < first_packets ? 0 : packet_word;
      end else if (payload_valid && payload_ready) begin
        packet_word <= packet_word == 258 ? 0 : packet_word + 1;
        if (packet_word == 258)
          packet_next <= packet_next + 1;
      end
    end

  // flash engines, each job done flash_cycles after it was taken, in order
  int done_due [2][4];
  int job_head [2];
  int job_tail [2];
  wire [1:0] job_taken = {job_b_valid, job_a_valid};
  always @* begin
    done_a_valid = job_head[0] != job_tail[0] && cycle >= done_due[0][job_head[0] % 4];
    done_b_valid = job_head[1] != job_tail[1] && cycle >= done_due[1][job_head[1] % 4];
  end

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      for (int p = 0; p < 2; p++) begin
        job_head[p] <= 0;
        job_tail[p] <= 0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (job_taken[p]) begin
          done_due[p][job_tail[p] % 4] <= cycle + flash_cycles;
          job_tail[p] <= job_tail[p] + 1;
        end
        if (p == 0 ? done_a_valid : done_b_valid)
          job_head[p] <= job_head[p] + 1;
      end
    end

  // stop request, two cycles ahead of the stop: pending, then the stop register
  int request_at = -1;
  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      soft_reset_request <= 3'd0;
    else
      soft_reset_request <= {2'd0, request_at >= 0 && cycle + 1 == request_at};

  // observation of ports and slot registers
  int responses [TASKS];
  int response_code [TASKS];
  int response_value [TASKS];
  int response_at [TASKS];
  int retires [TASKS];
  int unknown_responses;
  int stop_rise;
  int stop_drop;
  int grant_at;
  int grant_slot;
  bit grant_in_stop;
  int dropped_after_stop;
  int filling_since [32];
  int filling_task [32];
  int response_task;
  int stop_transfers;
  int stop_payload_state;
  int stop_reserve;

  function automatic int task_of_tag(input int tag);
    for (int i = 0; i < TASKS; i++)
      if (task_tag[i] == tag)
        return i;
    return -1;
  endfunction

  function automatic int slot_state(input int s);
    return u_burst_engine.slot_state[s*3 +: 3];
  endfunction

  function automatic int slot_task(input int s);
    return u_burst_engine.slot_task[s*ENTRY_BITS +: ENTRY_BITS];
  endfunction

  int target_task = 0;
  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      for (int i = 0; i < TASKS; i++) begin
        responses[i] <= 0;
        retires[i] <= 0;
      end
      for (int s = 0; s < 32; s++)
        filling_since[s] <= -1;
      unknown_responses <= 0;
      stop_rise <= -1;
      stop_drop <= -1;
      grant_at <= -1;
      grant_in_stop <= 0;
      dropped_after_stop <= 0;
      stop_transfers <= 0;
      stop_reserve <= 0;
    end else begin
      if (engine_response_valid) begin
        response_task = task_of_tag(engine_response_tag);
        if (response_task < 0) begin
          unknown_responses <= unknown_responses + 1;
        end else begin
          responses[response_task] <= responses[response_task] + 1;
          response_code[response_task] <= engine_response_code;
          response_value[response_task] <= engine_response_value;
          response_at[response_task] <= cycle;
        end
        if (trace)
          $display("cycle %0d: response code %0d value %0d tag %0d", cycle, engine_response_code,
                   engine_response_value, engine_response_tag);
      end
      if (retire_valid && task_of_tag(retire_tag) >= 0)
        retires[task_of_tag(retire_tag)] <= retires[task_of_tag(retire_tag)] + 1;

      if (core_link_stop && stop_rise < 0) begin
        stop_rise <= cycle;
        stop_payload_state <= u_burst_engine.payload_state;
      end
      if (!core_link_stop && stop_rise >= 0 && stop_drop < 0)
        stop_drop <= cycle;
      if (dropped_event && stop_rise >= 0)
        dropped_after_stop <= dropped_after_stop + 1;

      // a stopped side takes no transfer and holds its reserve count at zero
      // the reserve registers clear at the end of the first stop cycle, so that check starts a cycle later
      if (core_link_stop && (dispatch_ready || payload_ready || transmit_valid || response_ready))
        stop_transfers <= stop_transfers + 1;
      if (core_link_stop && stop_before && reserve_gray != 6'd0)
        stop_reserve <= stop_reserve + 1;

      // the grant's application for the target block
      if ((read_kind ? u_burst_engine.read_apply : u_burst_engine.fill_apply) && grant_at < 0 &&
          u_burst_engine.grant_entry == target_entry() &&
          u_burst_engine.grant_index == block) begin
        grant_at <= cycle;
        grant_slot <= u_burst_engine.grant_slot;
        grant_in_stop <= core_link_stop;
        if (trace)
          $display("cycle %0d: %s grant applied, slot %0d for entry %0d, block %0d, core_link_stop %0d", cycle,
                   read_kind ? "read" : "fill",
                   u_burst_engine.grant_slot, u_burst_engine.grant_entry, block, core_link_stop);
      end

      for (int s = 0; s < 32; s++) begin
        if (slot_state(s) == SLOT_FILLING && filling_since[s] < 0) begin
          filling_since[s] <= cycle;
          filling_task[s] <= slot_task(s);
        end else if (slot_state(s) != SLOT_FILLING) begin
          filling_since[s] <= -1;
        end
      end
    end

  // entry of the task that owns the target block
  function automatic int target_entry();
    for (int e = 0; e < DEPTH; e++)
      if (u_burst_engine.task_valid[e] && u_burst_engine.task_write[e] == task_is_write[target_task] &&
          u_burst_engine.task_tag[e*5 +: 5] == task_tag[target_task])
        return e;
    return -1;
  endfunction

  // checks
  int failures = 0;

  task automatic check(input bit good, input string message);
    if (!good) begin
      failures++;
      $display("LINK_STOP FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic power_up();
    rst_n_pad = 0;
    second_release = 0;
    request_at = -1;
    #(200.0);
    @(negedge core_clk_pad);
    rst_n_pad = 1;
    wait (core_rst_n === 1'b1);
    @(negedge clk);
  endtask

  function automatic bit first_ended();
    for (int i = 0; i < first_tasks; i++)
      if (responses[i] == 0)
        return 0;
    return 1;
  endfunction

  function automatic bit all_ended();
    for (int i = 0; i < TASKS; i++)
      if (responses[i] == 0)
        return 0;
    return 1;
  endfunction

  function automatic bit stale_filling();
    for (int s = 0; s < 32; s++)
      if (slot_state(s) == SLOT_FILLING && filling_since[s] >= 0 && filling_since[s] <= stop_drop)
        return 1;
    return 0;
  endfunction

  function automatic bit slots_idle();
    for (int s = 0; s < 32; s++)
      if (slot_state(s) != SLOT_FREE)
        return 0;
    return 1;
  endfunction

  // the slots that the engine holds, with the register and the entry
  task automatic list_slots(input string label);
    for (int s = 0; s < 32; s++)
      if (slot_state(s) == SLOT_FILLING)
        $display("%s: slot %0d in state %0d (u_burst_engine.slot_state[%0d:%0d]) since cycle %0d, task entry %0d", label,
                 s, slot_state(s), s*3 + 2, s*3, filling_since[s], slot_task(s));
      else if (slot_state(s) != SLOT_FREE)
        $display("%s: slot %0d in state %0d (u_burst_engine.slot_state[%0d:%0d]), task entry %0d", label, s,
                 slot_state(s), s*3 + 2, s*3, slot_task(s));
  endtask

  // every task gets one response and one retire, and the engine ends with every slot free
  task automatic final_checks(input int deadline);
    while (!(all_ended() && slots_idle()) && cycle < deadline)
      @(posedge clk);
    wait_cycles(8);
    for (int i = 0; i < TASKS; i++) begin
      check(responses[i] == 1, $sformatf("tag %0d got %0d responses", task_tag[i], responses[i]));
      check(retires[i] == responses[i], $sformatf("tag %0d retired %0d times with %0d responses", task_tag[i],
                                                 retires[i], responses[i]));
    end
    check(unknown_responses == 0, $sformatf("%0d responses for a tag that was never dispatched", unknown_responses));
    check(slots_idle(), "a slot is not free at the end");
    check(slots_free == 6'd32, $sformatf("slots_free is %0d at the end, not 32", slots_free));
    check(slots_reserved == 6'd0, $sformatf("slots_reserved is %0d at the end, not 0", slots_reserved));
    if (!slots_idle())
      list_slots("end");
  endtask

  initial begin : main
    int stop_target;
    int reference_grant;
    string grant_note;

    void'($value$plusargs("block=%d", block));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("flash_cycles=%d", flash_cycles));
    trace = $test$plusargs("trace");
    read_kind = $test$plusargs("read");
    if (read_kind) begin
      target_task = 2;
      kind_label = "read ";
    end
    if (block < 0 || block >= task_blocks[target_task]) begin
      $display("LINK_STOP FAIL: block %0d is not a block of tag %0d", block, task_tag[target_task]);
      $finish;
    end

    // reference pass without a stop, which finds the cycle of the grant
    power_up();
    while (!first_ended() && cycle < REFERENCE_LIMIT)
      @(posedge clk);
    reference_grant = grant_at;
    for (int i = 0; i < first_tasks; i++)
      check(responses[i] == 1 && response_code[i] == RESPONSE_COMPLETE,
            $sformatf("reference pass: tag %0d got %0d responses, the last with code %0d", task_tag[i], responses[i],
                      response_code[i]));
    check(reference_grant >= 0, $sformatf("reference pass: no %s grant for block %0d of tag %0d",
                                           read_kind ? "read" : "fill", block,
                                           task_tag[target_task]));
    second_from = cycle + 1;
    second_release = 1;
    final_checks(cycle + REFERENCE_LIMIT);
    if (failures != 0) begin
      $display("link_stop_at_grant %sblock %0d offset %0d: reference pass failed", kind_label, block, offset);
      $display("LINK_STOP FAIL: %0d checks failed in the reference pass", failures);
      $finish;
    end
    if (trace)
      $display("reference pass: grant for block %0d applied in cycle %0d", block, reference_grant);

    // stop pass, the same stimulus with a link reset timed against the grant
    power_up();
    stop_target = reference_grant + offset;
    request_at = stop_target - 2;
    while (stop_drop < 0 && cycle < stop_target + 1000)
      @(posedge clk);
    check(stop_rise == stop_target, $sformatf("core_link_stop rose in cycle %0d, not in cycle %0d", stop_rise,
                                              stop_target));
    check(stop_drop > stop_rise, "core_link_stop did not drop");
    if (offset >= 0)
      check(grant_at == reference_grant, $sformatf("grant applied in cycle %0d, not in cycle %0d as without the stop",
                                                   grant_at, reference_grant));
    second_from = stop_drop + 4;
    second_release = 1;

    // after the stop: no slot that was filling stays filling, and every task the stop caught ends with ERROR 4
    while ((!first_ended() || stale_filling()) && cycle < stop_drop + bound)
      @(posedge clk);
    for (int s = 0; s < 32; s++)
      check(!(slot_state(s) == SLOT_FILLING && filling_since[s] >= 0 && filling_since[s] <= stop_drop),
            $sformatf("slot %0d still filling %0d cycles after the stop dropped, since cycle %0d, for task entry %0d",
                      s, cycle - stop_drop, filling_since[s], filling_task[s]));
    for (int i = 0; i < first_tasks; i++) begin
      check(responses[i] != 0, $sformatf("tag %0d not ended %0d cycles after the stop dropped", task_tag[i],
                                         cycle - stop_drop));
      if (responses[i] != 0 && response_at[i] > stop_rise + 1)
        check(response_code[i] == RESPONSE_ERROR && response_value[i] == 4,
              $sformatf("tag %0d ended in cycle %0d with code %0d value %0d, not ERROR 4", task_tag[i],
                        response_at[i], response_code[i], response_value[i]));
    end
    check(dropped_after_stop != 0, "no dropped_event after the stop");
    check(stop_transfers == 0, $sformatf("a port took a transfer in %0d cycles of the stop", stop_transfers));
    check(stop_reserve == 0, $sformatf("reserve_gray not zero in %0d cycles of the stop", stop_reserve));
    if (failures != 0)
      list_slots("after the stop");

    // the tasks after the stop complete
    final_checks(cycle + bound);
    for (int i = first_tasks; i < TASKS; i++)
      check(responses[i] == 0 || response_code[i] == RESPONSE_COMPLETE,
            $sformatf("tag %0d dispatched after the stop ended with code %0d value %0d", task_tag[i], response_code[i],
                      response_value[i]));

    if (grant_at < 0)
      grant_note = "not applied";
    else if (grant_in_stop)
      grant_note = $sformatf("applied in cycle %0d to slot %0d under the stop", grant_at, grant_slot);
    else
      grant_note = $sformatf("applied in cycle %0d to slot %0d", grant_at, grant_slot);
    $display("link_stop_at_grant %sblock %0d offset %0d: grant in cycle %0d without the stop, stop from cycle %0d to %0d with payload_state %0d, grant %s, %0d checks failed, slots_free %0d at the end",
             kind_label, block, offset, reference_grant, stop_rise, stop_drop, stop_payload_state, grant_note, failures, slots_free);
    if (failures == 0)
      $display("LINK_STOP PASS");
    else
      $display("LINK_STOP FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin : watchdog
    #(2000000.0);
    $display("LINK_STOP FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
