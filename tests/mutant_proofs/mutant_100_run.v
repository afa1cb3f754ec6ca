`timescale 1ns/1ps
// Written for the engine before the fix of the waiting payload (da8b639), which denies the fill of
// step 2, so on the current engine the run goes another way and ends in its time-out.
//
// Mutant 100 was not equivalent on that engine: a run from reset of the original burst_engine
// (burst_engine_gold, SCOREBOARD_DEPTH 8) and of the mutant (burst_engine) on the same inputs, in
// which the lemma of mutant_100_lemma.sby breaks (a read grant is applied to a queued slot) and
// the two designs then offer different job_a_block with job_a_valid. The flash engine answers
// only the jobs it holds, the lemma's one environment assumption. Run by
// tests/mutant_proofs/run.sh OUT 100_run; it ends with "RESULT: mutant differs" when the run goes
// as below (cycles counted from reset release).
//
//  1. Write task W (tag 1, two blocks) is dispatched into entry 0 in cycle 1. Its block 0 is
//     filled into slot 0, committed (271) and taken by flash port a (277); the answer is held.
//  2. The index word of W's block 1 is taken in cycle 292, the cycle that port a answers slot 0
//     with status 1, so the payload reaches PAYLOAD_ALLOCATE in the cycle that W aborts, just
//     after a turn. W retires (abort, settled, nothing busy) in 297, read task R (tag 2, one
//     block) is dispatched into the freed entry 0 in 299, and the next turn sees fill_abort of
//     entry 0 low: W's block 1 is filled into slot 16 for entry 0, now R (grant applied in 301).
//     R's own read block is granted slot 0, A (337); port a takes it (343) and holds it.
//  3. The commit of slot 16 (559) raises R's task_first to 2, past its task_count of 1. Slot 16
//     leaves as a write job on port b (565), and its answer (566) raises R's task_second to 1,
//     R's task_count, while A is still to be sent.
//  4. The engine response of W's retire is held (engine_response_ready low) and the send path
//     is held in a response (transmit_ready low) until R's retire check and the send start of A
//     fall in the same cycle, 577: the retire's cancel wins over the send start, A is cancelled
//     (578) and freed (579), and the send path goes on sending slot 0 (SEND_PREFILL, SEND_DATA).
//  5. R's response is never taken, so nothing retires from here on. Write task V (tag 4, 0x4000,
//     one block) takes entry 0 (580) and its block is filled into A (589) while the send path
//     still sends slot 0. Seven read tasks (entries 1 to 7) take every other slot (none free
//     from 846); port a answers at once, port b takes no job. The old send of slot 0 ends in
//     1107 and frees A under the fill; the end of V's block is taken in 1108 and its commit
//     queues A in 1109, in port queue a, which was empty. The free counts are two cycles old and
//     still see A free, so the turn of 1110 grants a read block to the lowest free slot of group
//     a, which has none: slot 0, A. The grant is applied in 1111 (LEMMA BROKEN), the cycle that
//     ISSUE_LOOKUP reads A.
//  6. The original keeps the index of the lookup (0), the mutant loads the grant's index (4) in
//     ISSUE_TASK, and V's write job leaves on port a in cycle 1115 with job_a_block 0x00004000
//     from the original and 0x00004004 from the mutant.
module mutant_100_run;
    reg clk = 0;
    always #5 clk = ~clk;
    reg rst_n = 0;
    reg core_link_stop = 0, core_flash_stop = 0;
    reg dispatch_valid = 0; reg [4:0] dispatch_tag = 0; reg dispatch_write = 0;
    reg [31:0] dispatch_address = 0; reg [15:0] dispatch_count = 0;
    reg engine_response_ready = 1;
    reg response_valid = 0; reg [15:0] response_word0 = 16'h1111, response_word1 = 16'h2222;
    reg response_started = 0;
    reg payload_valid = 0; reg [17:0] payload_data = 0;
    reg transmit_ready = 1;
    reg [31:0] link_read_data = 32'h0;
    reg job_a_ready = 1, job_b_ready = 1;
    reg done_a_valid = 0, done_b_valid = 0; reg [1:0] done_a_status = 0, done_b_status = 0;

`define OUTS(p) \
    wire p``dispatch_ready, p``retire_valid, p``engine_response_valid, p``response_ready, p``payload_ready, p``transmit_valid; \
    wire [4:0] p``retire_tag; wire [3:0] p``engine_response_code; wire [7:0] p``engine_response_tag; \
    wire [15:0] p``engine_response_value; wire [18:0] p``transmit_data; wire [5:0] p``reserve_gray, p``slots_free, p``slots_reserved; \
    wire p``dropped_event, p``die_failure_event; wire [2:0] p``link_bank; wire p``link_enable, p``link_write; \
    wire [8:0] p``link_address; wire [31:0] p``link_write_data; \
    wire p``job_a_valid, p``job_a_write, p``job_b_valid, p``job_b_write; wire [1:0] p``job_a_slot, p``job_a_bank, p``job_b_slot, p``job_b_bank; \
    wire [31:0] p``job_a_block, p``job_b_block; \
    wire [287:0] p``all = {p``dispatch_ready, p``retire_valid, p``engine_response_valid, p``response_ready, p``payload_ready, p``transmit_valid, \
        p``retire_tag, p``engine_response_code, p``engine_response_tag, p``engine_response_value, p``transmit_data, p``reserve_gray, \
        p``slots_free, p``slots_reserved, p``dropped_event, p``die_failure_event, p``link_bank, p``link_enable, p``link_write, \
        p``link_address, p``link_write_data, p``job_a_valid, p``job_a_write, p``job_b_valid, p``job_b_write, p``job_a_slot, \
        p``job_a_bank, p``job_b_slot, p``job_b_bank, p``job_a_block, p``job_b_block};
    `OUTS(g_)
    `OUTS(m_)

`define CONN(p) \
        .clk(clk), .rst_n(rst_n), .core_link_stop(core_link_stop), .core_flash_stop(core_flash_stop), \
        .dispatch_valid(dispatch_valid), .dispatch_ready(p``dispatch_ready), .dispatch_tag(dispatch_tag), \
        .dispatch_write(dispatch_write), .dispatch_address(dispatch_address), .dispatch_count(dispatch_count), \
        .retire_valid(p``retire_valid), .retire_tag(p``retire_tag), .engine_response_valid(p``engine_response_valid), \
        .engine_response_ready(engine_response_ready), .engine_response_code(p``engine_response_code), \
        .engine_response_tag(p``engine_response_tag), .engine_response_value(p``engine_response_value), \
        .response_valid(response_valid), .response_ready(p``response_ready), .response_word0(response_word0), \
        .response_word1(response_word1), .response_started(response_started), .payload_valid(payload_valid), .payload_ready(p``payload_ready), \
        .payload_data(payload_data), .transmit_valid(p``transmit_valid), .transmit_ready(transmit_ready), \
        .transmit_data(p``transmit_data), .reserve_gray(p``reserve_gray), .slots_free(p``slots_free), \
        .slots_reserved(p``slots_reserved), .dropped_event(p``dropped_event), .die_failure_event(p``die_failure_event), \
        .link_bank(p``link_bank), .link_enable(p``link_enable), .link_write(p``link_write), .link_address(p``link_address), \
        .link_write_data(p``link_write_data), .link_read_data(link_read_data), \
        .job_a_valid(p``job_a_valid), .job_a_ready(job_a_ready), .job_a_write(p``job_a_write), .job_a_slot(p``job_a_slot), \
        .job_a_bank(p``job_a_bank), .job_a_block(p``job_a_block), .done_a_valid(done_a_valid), .done_a_status(done_a_status), \
        .job_b_valid(p``job_b_valid), .job_b_ready(job_b_ready), .job_b_write(p``job_b_write), .job_b_slot(p``job_b_slot), \
        .job_b_bank(p``job_b_bank), .job_b_block(p``job_b_block), .done_b_valid(done_b_valid), .done_b_status(done_b_status)

    burst_engine_gold #(.SCOREBOARD_DEPTH(8)) dut (`CONN(g_));
    burst_engine #(.SCOREBOARD_DEPTH(8)) mut (`CONN(m_));

    // cycles from reset release, as in the trace of the formal tools
    integer cycle = 0;
    always @(posedge clk) if (rst_n) cycle <= cycle + 1;

    function [2:0] sstate(input [4:0] s);
        sstate = dut.slot_state[s*3 +: 3];
    endfunction

    // the lemma and the outputs, in every cycle
    integer lemma_broken = 0, first_broken = -1, outputs_differ = 0, first_differ = -1, job_differs = 0;
    always @(negedge clk) if (rst_n) begin
        if ((dut.fill_apply || dut.read_apply) && sstate(dut.grant_slot) != 3'd0) begin
            $display("cycle %0d: LEMMA BROKEN: %s grant applied to slot %0d in state %0d (issue_state %0d, issue_slot %0d)", cycle,
                dut.fill_apply ? "fill" : "read", dut.grant_slot, sstate(dut.grant_slot), dut.issue_state, dut.issue_slot);
            if (first_broken < 0) first_broken = cycle;
            lemma_broken = lemma_broken + 1;
        end
        if (g_all !== m_all) begin
            if (first_differ < 0) first_differ = cycle;
            outputs_differ = outputs_differ + 1;
        end
        if (g_job_a_valid && m_job_a_valid && g_job_a_block !== m_job_a_block) begin
            $display("cycle %0d: job_a_valid in both, job_a_block %h in the original, %h in the mutant", cycle, g_job_a_block, m_job_a_block);
            job_differs = job_differs + 1;
        end
    end

    // flash engine: answers only jobs it holds (held_x is its flight count), when told, or at
    // once on port a once auto_a is set
    integer held_a = 0, held_b = 0;
    reg auto_a = 0;
    always @(negedge clk) if (auto_a) begin done_a_valid = held_a > 0 && !done_a_valid; done_a_status = 0; end
    always @(posedge clk) if (rst_n) begin
        held_a <= held_a + (g_job_a_valid & job_a_ready) - done_a_valid;
        held_b <= held_b + (g_job_b_valid & job_b_ready) - done_b_valid;
    end

    // event log of the original
    always @(posedge clk) if (rst_n) begin
        if (dut.dispatch_take) $display("cycle %0d: dispatch into entry %0d: tag %0d write %0d count %0d", cycle, dut.free_entry, dispatch_tag, dispatch_write, dispatch_count);
        if (dut.fill_apply) $display("cycle %0d: fill grant applied: slot %0d, entry %0d, index %0d", cycle, dut.grant_slot, dut.grant_entry, dut.grant_index);
        if (dut.read_apply && !auto_a) $display("cycle %0d: read grant applied: slot %0d, entry %0d, index %0d", cycle, dut.grant_slot, dut.grant_entry, dut.grant_index);
        if (dut.end_commit) $display("cycle %0d: commit of slot %0d, entry %0d (task_first %0d)", cycle, dut.fill_slot, dut.fill_entry, dut.task_first[dut.fill_entry*16 +: 16]);
        if (g_job_a_valid & job_a_ready & !auto_a) $display("cycle %0d: flash port a takes slot %0d, write %0d, block %h", cycle, {1'b0, g_job_a_bank, g_job_a_slot}, g_job_a_write, g_job_a_block);
        if (g_job_b_valid & job_b_ready) $display("cycle %0d: flash port b takes slot %0d, write %0d, block %h", cycle, {1'b1, g_job_b_bank, g_job_b_slot}, g_job_b_write, g_job_b_block);
        if ((done_a_valid & !auto_a) | done_b_valid) $display("cycle %0d: flash answer on port %s, status %0d", cycle, done_a_valid ? "a" : "b", done_a_valid ? done_a_status : done_b_status);
        if (dut.retire_now) $display("cycle %0d: retire of entry %0d (abort %0d, task_second %0d, task_count %0d)", cycle, dut.check_entry, dut.check_abort, dut.check_second, dut.check_count);
        if (dut.send_begin) $display("cycle %0d: send begins on slot %0d (slot state %0d, cancel %0d)", cycle, dut.send_slot, sstate(dut.send_slot), dut.event_cancel[dut.send_slot]);
        if (dut.send_finish) $display("cycle %0d: send ends on slot %0d (slot state %0d)", cycle, dut.send_slot, sstate(dut.send_slot));
    end

    task push(input [1:0] k, input [15:0] d);
        begin
            @(negedge clk);
            payload_valid = 1; payload_data = {k, d};
            while (!g_payload_ready) @(negedge clk);
        end
    endtask

    task data_words;
        integer i;
        begin
            for (i = 0; i < 256; i = i + 1) push(2'd2, i[15:0]);
            @(negedge clk); payload_valid = 0;
        end
    endtask

    task dispatch_task(input [4:0] tag, input wr, input [31:0] addr, input [15:0] cnt, input integer entry);
        begin
            @(negedge clk);
            while (!(g_dispatch_ready && dut.free_entry == entry)) @(negedge clk);
            dispatch_valid = 1; dispatch_tag = tag; dispatch_write = wr; dispatch_address = addr; dispatch_count = cnt;
            @(negedge clk); dispatch_valid = 0;
        end
    endtask

    reg [1023:0] dump;
    integer slot_a, k;
    initial begin
        if ($value$plusargs("dump=%s", dump)) begin
            // the inputs alone, for replay (yosys sim -r)
            $dumpfile(dump);
            $dumpvars(1, mutant_100_run);
        end
        repeat (3) @(negedge clk);
        rst_n = 1;

        // 1. write task W, block 0 committed, its flash job held
        dispatch_task(5'd1, 1'b1, 32'h1000, 16'd2, 0);
        push(2'd0, 16'd1); push(2'd1, 16'd0); data_words; push(2'd3, 16'd1);
        @(negedge clk); payload_valid = 0;
        while (held_a != 1) @(negedge clk);
        // 2. header of block 1; its index in the cycle of the error answer, four cycles before a
        // turn, so that CHECK falls on the turn, and with retire_entry at 4, so that the check of
        // entry 0 retires W two cycles after the abort
        push(2'd0, 16'd1);
        @(negedge clk);
        while (!(dut.payload_state == 4'd1 && dut.turn_count == 3'd4 && dut.retire_entry == 3'd4)) @(negedge clk);
        payload_valid = 1; payload_data = {2'd1, 16'd1};
        done_a_valid = 1; done_a_status = 2'd1;
        @(negedge clk); payload_valid = 0; done_a_valid = 0; done_a_status = 0;
        engine_response_ready = 0;
        // R into entry 0 once W has retired; block 1 of W is filled for it
        dispatch_task(5'd2, 1'b0, 32'h2000, 16'd1, 0);
        data_words; push(2'd3, 16'd1);
        @(negedge clk); payload_valid = 0;
        // 3. the write job of that block answered: task_second of R reaches its count
        while (held_b != 1) @(negedge clk);
        done_b_valid = 1; done_b_status = 0;
        @(negedge clk); done_b_valid = 0;
        while (dut.task_second[15:0] != 16'd1) @(negedge clk);
        $display("cycle %0d: entry 0 (R): task_first %0d, task_second %0d, task_count %0d", cycle, dut.task_first[15:0], dut.task_second[15:0], dut.task_count[15:0]);
        // 4. the send path held in a response, A answered and ready
        transmit_ready = 0;
        while (dut.send_state != 3'd0) @(negedge clk);
        response_valid = 1;
        @(negedge clk); response_valid = 0;
        while (held_a != 1) @(negedge clk);
        done_a_valid = 1; done_a_status = 0;
        @(negedge clk); done_a_valid = 0;
        slot_a = dut.send_queue[dut.send_head*5 +: 5];
        while (sstate(slot_a) != 3'd4) @(negedge clk);
        $display("cycle %0d: slot %0d (A) of entry %0d ready", cycle, slot_a, dut.slot_task[slot_a*3 +: 3]);
        // the response goes out so that the send path starts A in the cycle of the check of entry 0,
        // and W's engine response is taken just before it
        while (!(dut.send_state == 3'd5 && dut.send_word == 9'd0 && dut.retire_entry == 3'd5)) @(negedge clk);
        transmit_ready = 1;
        @(negedge clk); @(negedge clk); transmit_ready = 0;
        @(negedge clk); engine_response_ready = 1;
        @(negedge clk); engine_response_ready = 0;
        @(negedge clk);
        $display("cycle %0d: slot A state %0d, send_state %0d on slot %0d", cycle, sstate(slot_a), dut.send_state, dut.send_slot);
        @(negedge clk);
        $display("cycle %0d: slot A state %0d, send_state %0d on slot %0d", cycle, sstate(slot_a), dut.send_state, dut.send_slot);

        // 5. R's response is never taken from here on, so no task retires; port b takes no job
        job_b_ready = 0;
        dispatch_task(5'd4, 1'b1, 32'h4000, 16'd1, 0);
        push(2'd0, 16'd4); push(2'd1, 16'd0);
        @(negedge clk); payload_valid = 0;
        while (!dut.fill_apply) @(negedge clk);
        $display("cycle %0d: V's block filled into slot %0d, the send path still sends slot %0d (send_state %0d)", cycle, dut.grant_slot, dut.send_slot, dut.send_state);
        auto_a = 1;
        fork
            for (k = 1; k < 8; k = k + 1)
                dispatch_task(5'd4 + k[4:0], 1'b0, 32'h10000 * k, 16'd8, k);
            data_words;
        join
        while (dut.free_vector != 32'd0) @(negedge clk);
        $display("cycle %0d: no slot free", cycle);
        // the old send of slot 0 to its last word, which it sends three cycles before a turn whose
        // read grant has a task, with the issue pipeline idle and port a free; the end of V's
        // block in the next cycle
        while (!(dut.send_state == 3'd4 && dut.send_word == 9'd257)) begin
            transmit_ready = 1;
            @(negedge clk);
        end
        transmit_ready = 0;
        @(negedge clk);
        while (!(dut.turn_count == 3'd3 && dut.prefetch_entry != 3'd0 && dut.issue_state == 3'd0 && !dut.job_loaded[0])) @(negedge clk);
        transmit_ready = 1;
        @(negedge clk); transmit_ready = 0;
        payload_valid = 1; payload_data = {2'd3, 16'd1};
        $display("cycle %0d: slot A state %0d, free slots %h, end of V's block taken", cycle, sstate(slot_a), dut.free_vector);
        @(negedge clk); payload_valid = 0;
        // 6. the job of V's block
        repeat (8) begin
            @(negedge clk);
            $display("cycle %0d: issue_state %0d on slot %0d, slot A state %0d index %h; issue_index original %h mutant %h",
                cycle, dut.issue_state, dut.issue_slot, sstate(slot_a), dut.slot_index[slot_a*16 +: 16], dut.issue_index, mut.issue_index);
        end
        $display("lemma broken in %0d cycles (first %0d); outputs differ in %0d cycles (first %0d); job_a_block differs with job_a_valid in %0d",
            lemma_broken, first_broken, outputs_differ, first_differ, job_differs);
        if (lemma_broken != 0 && job_differs != 0)
            $display("RESULT: mutant differs");
        else
            $display("RESULT: the run did not go as planned");
        $finish;
    end

    initial begin
        #100000;
        $display("RESULT: time-out");
        $finish;
    end
endmodule
