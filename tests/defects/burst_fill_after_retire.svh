// tags and blocks
localparam int FAILED_TAG = 1;
localparam int READ_TAG = 2;
localparam int FILLER_TAG = 10;
localparam int LATE_TAG = 17;
localparam longint unsigned FAILED_BLOCK = 32'h0000_0100;
localparam longint unsigned READ_BLOCK = 32'h0000_0900;
localparam longint unsigned FILLER_BLOCK = 32'h0000_0200;
localparam longint unsigned LATE_BLOCK = 32'h0000_0300;

// the die stays busy past the wait limit of flash_phy (wait_cycles at 0xffff, 1.31 ms), so the card fails the program
localparam realtime FAILED_BUSY_NS = 1400000.0;

// from the rb_n fall of the failing program to the release of block 1 whose index word reaches the burst engine
// about three core cycles before the abort is set, measured with +trace
localparam realtime RELEASE_AFTER_BUSY_NS = 1310633.34;

// entry places the failing write in the task table, lead (link cycles before block 0) sets the phase of the abort
// against the allocation turns and the retire check, offset (link cycles) moves block 1 against the abort
int lead = 0;
int offset = 0;
int failed_entry = 0;
bit trace = 0;
realtime busy_from = 0;
int misfills = 0;
int windows = 0;
int waits = 0;

// rst_n released as in the bench
task automatic power_up();
  #(260.0);
  die_active = 1;
  receive_enable = 1;
  host_manual = 1;
  @(negedge rx_clk);
  {rx_ctl, rx_data} = WORD_IDL;
  #(1.3);
  rst_n = 1;
  repeat (6) begin
    @(negedge rx_clk);
    {rx_ctl, rx_data} = WORD_IDL;
  end
  #(1.0);
  host_manual = 0;
endtask

// one data packet of the tag, every other tag held
task automatic send_block(input int tag);
  int limit = link_cycle + 5000;
  tag_held[tag] = 0;
  data_quota = 1;
  while (data_quota != 0 && link_cycle < limit)
    @(posedge rx_clk);
  if (data_quota != 0)
    bench_fail($sformatf("no data packet of tag %0d went out", tag));
  data_quota = 0;
  tag_held[tag] = 1;
endtask

task automatic wait_acknowledged();
  int limit = link_cycle + 5000;
  while (window.size() != 0 && link_cycle < limit)
    @(posedge rx_clk);
  if (window.size() != 0)
    bench_fail("data packet not acknowledged");
endtask

function automatic bit covered(input longint unsigned block, input task_entry entries [$]);
  foreach (entries[i])
    if (entries[i].covers(block))
      return 1;
  return 0;
endfunction

// burst engine view, which tells whether a run reached the window and names a mis-fill
`define ENGINE dut.u_core.u_burst_engine
int engine_cycle = 0;

always @(posedge `ENGINE.clk) begin
  if (rst_n)
    engine_cycle <= engine_cycle + 1;

  // the window: the abort of an entry is set while a payload for it waits in PAYLOAD_ALLOCATE, the next allocation
  // turn is five cycles on and the retire check of the entry comes in the next cycle
  for (int e = 0; e < 8; e++)
    if (`ENGINE.task_valid[e] && `ENGINE.task_abort[e] && !`ENGINE.task_abort_settled[e] &&
        `ENGINE.payload_state == 4 && `ENGINE.fill_entry == e) begin
      waits++;
      if (`ENGINE.turn_count == 1 && `ENGINE.retire_entry == (e + 7) % 8) begin
        windows++;
        $display("engine cycle %0d: abort of entry %0d set in the window, block %0d of tag %0d waits for a slot",
                 engine_cycle, e, `ENGINE.packet_index, `ENGINE.packet_tag);
      end else begin
        $display("engine cycle %0d: abort of entry %0d set outside the window (turn_count %0d, retire_entry %0d), block %0d of tag %0d waits for a slot",
                 engine_cycle, e, `ENGINE.turn_count, `ENGINE.retire_entry, `ENGINE.packet_index, `ENGINE.packet_tag);
      end
    end

  if (`ENGINE.fill_apply && `ENGINE.task_tag[`ENGINE.grant_entry*5 +: 5] != `ENGINE.packet_tag) begin
    misfills++;
    $display("engine cycle %0d: write block %0d of tag %0d filled into slot %0d for entry %0d, which holds tag %0d",
             engine_cycle, `ENGINE.grant_index, `ENGINE.packet_tag, `ENGINE.grant_slot, `ENGINE.grant_entry,
             `ENGINE.task_tag[`ENGINE.grant_entry*5 +: 5]);
  end

  if (trace) begin
    if (`ENGINE.payload_state == 1 && `ENGINE.payload_take && `ENGINE.payload_data[17:16] == 1)
      $display("engine cycle %0d: index word %0d of tag %0d taken", engine_cycle, `ENGINE.payload_data[15:0],
               `ENGINE.packet_tag);
    for (int e = 0; e < 8; e++)
      if (`ENGINE.task_valid[e] && `ENGINE.task_abort[e] && !`ENGINE.task_abort_settled[e])
        $display("engine cycle %0d: abort of entry %0d (tag %0d) set, turn_count %0d, retire_entry %0d, payload_state %0d",
                 engine_cycle, e, `ENGINE.task_tag[e*5 +: 5], `ENGINE.turn_count, `ENGINE.retire_entry,
                 `ENGINE.payload_state);
    if (`ENGINE.retire_now)
      $display("engine cycle %0d: retire of entry %0d", engine_cycle, `ENGINE.check_entry);
    if (`ENGINE.dispatch_take)
      $display("engine cycle %0d: tag %0d dispatched into entry %0d", engine_cycle, `ENGINE.dispatch_tag,
               `ENGINE.free_entry);
    if (`ENGINE.fill_apply)
      $display("engine cycle %0d: fill grant applied, slot %0d for entry %0d", engine_cycle, `ENGINE.grant_slot,
               `ENGINE.grant_entry);
  end
end

initial begin : main
  task_entry failed;
  task_entry reader;
  task_entry late;
  task_entry fillers [$];
  task_entry writes [$];
  realtime release_at;
  int total;

  store = new;
  model = new(store);
  void'($value$plusargs("lead=%d", lead));
  void'($value$plusargs("offset=%d", offset));
  void'($value$plusargs("entry=%d", failed_entry));
  if (failed_entry < 0 || failed_entry > 7)
    bench_fail($sformatf("entry %0d is not a task entry", failed_entry));
  trace = $test$plusargs("trace");
  verbose = $test$plusargs("verbose");
  first_program_busy_ns[0] = FAILED_BUSY_NS;
  foreach (tag_held[t])
    tag_held[t] = 1;
  data_quota = 0;
  power_up();
  flow_request();
  wait_credit();

  // writes are refused until the host sets CONTROL bit 0
  reg_write(REG_CONTROL, 16'h0001);

  // failing write in entry failed_entry, one-block writes in the other seven, dispatched in entry order
  for (int position = 0; position < 8; position++) begin
    task_entry entry;
    if (position == failed_entry) begin
      command(1, FAILED_TAG, FAILED_BLOCK, 2, failed);
      model.failure_allowed[FAILED_TAG] = 1;
      entry = failed;
    end else begin
      command(1, FILLER_TAG + fillers.size(), FILLER_BLOCK + 16 * fillers.size(), 1, entry);
      fillers.push_back(entry);
    end
    writes.push_back(entry);
    wait_state(entry, TASK_ACTIVE, 5000);
  end
  if (`ENGINE.task_tag[failed_entry*5 +: 5] != FAILED_TAG)
    bench_fail($sformatf("failing write tag %0d not in entry %0d", FAILED_TAG, failed_entry));

  // a write and the read queued behind them
  command(1, LATE_TAG, LATE_BLOCK, 1, late);
  writes.push_back(late);
  command(2, READ_TAG, READ_BLOCK, 1, reader);
  wait_answer(late);
  wait_answer(reader);
  wait_cycles(300);
  if (late.state != TASK_QUEUED || reader.state != TASK_QUEUED)
    bench_fail($sformatf("with eight tasks dispatched, tags %0d and %0d are in states %0d and %0d", LATE_TAG, READ_TAG,
                         late.state, reader.state));

  // block 0, its program held busy on port A
  wait_cycles(lead);
  fork
    begin
      @(negedge fa_rb_n);
      busy_from = $realtime;
    end
  join_none
  send_block(FAILED_TAG);
  wait_acknowledged();

  // the queued write takes the entry of the first filler, and with eight tasks dispatched task_dispatch keeps the
  // read in its offer, which is taken in the cycle that the next entry frees
  send_block(FILLER_TAG);
  wait_finished(fillers[0], 20000);
  wait_state(late, TASK_ACTIVE, 5000);
  wait_cycles(300);
  if (reader.state != TASK_QUEUED)
    bench_fail($sformatf("read tag %0d left the queue before the failing write ended, state %0d", READ_TAG,
                         reader.state));
  while (busy_from == 0)
    @(posedge rx_clk);

  // block 1
  release_at = busy_from + RELEASE_AFTER_BUSY_NS + offset * rx_period;
  while ($realtime + rx_period < release_at)
    @(posedge rx_clk);
  if (trace)
    $display("block 1 released at %0.3f ns, rb_n fell at %0.3f ns", $realtime, busy_from);
  send_block(FAILED_TAG);
  wait_finished(failed, 200000);
  wait_finished(reader, 200000);

  // remaining writes
  for (int i = 1; i < fillers.size(); i++)
    send_block(FILLER_TAG + i);
  send_block(LATE_TAG);
  foreach (writes[i])
    wait_finished(writes[i], 40000);
  wait_tx_quiet(30);

  // results
  model.final_check();
  if (failed.state != TASK_ENDED)
    bench_fail($sformatf("failing write tag %0d ended in state %0d, not with ERROR 5", FAILED_TAG, failed.state));
  if (reader.state != TASK_DONE || reader.next_index != 1)
    bench_fail($sformatf("read tag %0d ended in state %0d after %0d data packets", READ_TAG, reader.state,
                         reader.next_index));
  foreach (store.program_port[block])
    if (block != FAILED_BLOCK && !covered(block, fillers) && !late.covers(block))
      bench_fail($sformatf("die block 0x%0h programmed%s, which no completed write covers", block,
                           store.blocks[block] == content_block(write_content(failed.serial, 1)) ?
                           " with block 1 of the failing write" : ""));
  if (misfills != 0)
    bench_fail($sformatf("%0d write blocks filled for an entry of another tag", misfills));
  total = failures + model.failures;
  $display("burst_fill_after_retire entry %0d lead %0d offset %0d: %0d responses, %0d die failures, %0d programs, %0d reads, window reached %0d times, payload waiting at %0d aborts, %0d mis-fills",
           failed_entry, lead, offset, model.responses, model.die_failures, store.programs[0] + store.programs[1],
           store.reads[0] + store.reads[1], windows, waits, misfills);
  if (total == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL: %0d checks failed", total);
  $finish;
end

initial begin : watchdog
  #(4000000.0);
  bench_fail($sformatf("watchdog: still running at %0.1f ns", $realtime));
  $display("BENCH FAIL: watchdog");
  $finish;
end
