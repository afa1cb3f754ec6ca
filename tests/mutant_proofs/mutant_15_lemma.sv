// Mutant 15 ('~at_limit' stuck at 1 in task_dispatch's offer) changes dispatch_valid only while
// tasks_dispatched is at the limit, and burst_engine reads dispatch_valid only through
// dispatch_take = dispatch_valid & dispatch_ready. The lemma below, on the original slice, says
// that dispatch_ready is then low; mutant_15.ys takes it as given in the induction step.
//
// The lemma needs one fact from outside the slice, from task_queue: a dispatched tag is not held
// by a task still in burst_engine (task_queue accepts a command only while its tag is free in
// in_use, and frees the tag on retire_valid). It is assumed here, not proved.
//
// The invariants are the record's argument made exact: the scoreboard is burst_engine's table
// entry for entry, plus the entry retired in the last cycle, so every retire finds its tag and
// tasks_dispatched counts the valid entries plus the retire in flight; an engine that is ready
// saw a free entry in the last cycle and took nothing in it, so that sum is at most 7.
module mutant_15_lemma (
// ports: generated
    input wire clk,
    input wire rst_n,
    input wire core_link_stop,
    input wire [5:0] queued_count,
    input wire task_appended,
    input wire context_request_ready,
    input wire context_range_valid,
    input wire context_count_valid,
    input wire [4:0] context_tag,
    input wire [31:0] context_start,
    input wire [31:0] context_end,
    input wire context_write,
    input wire [15:0] context_count,
    input wire dispatch_response_ready,
    input wire core_flash_stop,
    input wire engine_response_ready,
    input wire response_valid,
    input wire [15:0] response_word0,
    input wire [15:0] response_word1,
    input wire response_started,
    input wire payload_valid,
    input wire [17:0] payload_data,
    input wire transmit_ready,
    input wire [31:0] link_read_data,
    input wire job_a_ready,
    input wire done_a_valid,
    input wire [1:0] done_a_status,
    input wire job_b_ready,
    input wire done_b_valid,
    input wire [1:0] done_b_status
);

    wire init;
    first_step u_first_step (.rst_n(rst_n), .init(init));

    wire context_request_valid;
    wire [4:0] context_request_position;
    wire dequeue_valid;
    wire [4:0] dequeue_position;
    wire retire_valid;
    wire [4:0] retire_tag;
    wire dispatch_response_valid;
    wire [3:0] dispatch_response_code;
    wire [7:0] dispatch_response_tag;
    wire [15:0] dispatch_response_value;
    wire [5:0] tasks_dispatched;
    wire engine_response_valid;
    wire [3:0] engine_response_code;
    wire [7:0] engine_response_tag;
    wire [15:0] engine_response_value;
    wire response_ready;
    wire payload_ready;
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
    wire job_b_valid;
    wire job_b_write;
    wire [1:0] job_b_slot;
    wire [1:0] job_b_bank;
    wire [31:0] job_b_block;
    core_slice_gold dut (.*);

// ports: end

    wire [7:0]  tv    = dut.u_burst_engine.task_valid;
    wire [39:0] tt    = dut.u_burst_engine.task_tag;
    wire        r     = dut.u_burst_engine.retire_valid;
    wire [4:0]  rt    = dut.u_burst_engine.retire_tag;
    wire        take  = dut.u_burst_engine.dispatch_take;
    wire [4:0]  dtag  = dut.u_burst_engine.dispatch_tag;
    wire        ready = dut.u_burst_engine.dispatch_ready;
    wire        open_ = dut.u_burst_engine.free_entry_valid && !dut.u_burst_engine.dispatch_hold;
    wire [2:0]  fe    = dut.u_burst_engine.free_entry;
    wire [2:0]  ce    = dut.u_burst_engine.check_entry;
    wire [2:0]  re    = dut.u_burst_engine.retire_entry;
    wire [2:0]  last  = ce - 3'd1;
    wire [7:0]  sv    = dut.u_task_scoreboard.entry_valid;
    wire [39:0] st    = dut.u_task_scoreboard.entry_tag;
    wire [5:0]  c     = dut.u_task_dispatch.tasks_dispatched;
    wire [3:0]  v     = tv[0] + tv[1] + tv[2] + tv[3] + tv[4] + tv[5] + tv[6] + tv[7];
    wire [7:0]  sb_first_free = ~sv & (sv + 8'd1);

    // environment, from task_queue: the dispatched tag is held by no task in the engine, nor by
    // the task retiring
    integer e, f;
    reg tag_in_use;
    always @* begin
        tag_in_use = r && rt == dtag;
        for (e = 0; e < 8; e = e + 1)
            if (tv[e] && tt[5*e +: 5] == dtag)
                tag_in_use = 1'b1;
        if (rst_n)
            assume (!(take && tag_in_use));
    end

    always @* begin
        // the scoreboard is the engine's table, entry for entry, plus the entry retired in the
        // last cycle, whose release is on its way
        assert (sv == (tv | (r ? 8'd1 << last : 8'd0)));
        for (e = 0; e < 8; e = e + 1) begin
            if (tv[e])
                assert (st[5*e +: 5] == tt[5*e +: 5]);
            if (tv[e] && r)
                assert (tt[5*e +: 5] != rt);
            for (f = e + 1; f < 8; f = f + 1)
                if (tv[e] && tv[f])
                    assert (tt[5*e +: 5] != tt[5*f +: 5]);
        end
        if (r) begin
            assert (!tv[last]);
            assert (st[5*last +: 5] == rt);
        end
        // the dispatch count is the engine's valid entries plus the retire in flight
        assert ({2'd0, v} + {5'd0, r} == c);
        // a ready engine saw a free entry in the last cycle, the one the scoreboard inserts into
        // now, and took nothing in it
        if (open_) begin
            assert (!tv[fe]);
            assert (sb_first_free == 8'd1 << fe);
            assert ({1'b0, v} + {4'd0, r} <= 5'd7);
        end
        // the retire check reads the entry that retire_entry pointed at in the last cycle
        if (dut.u_burst_engine.check_valid)
            assert (tv[ce]);
        assert (re == ce + 3'd1 || (re == 3'd0 && ce == 3'd0 && !r && !dut.u_burst_engine.check_valid));
        // the lemma
        assert (!(c == 6'd8 && ready));
    end

endmodule
