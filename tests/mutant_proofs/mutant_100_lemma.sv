// Lemma of mutant_100.ys, on the original burst_engine alone: an allocation grant is applied
// (fill_apply or read_apply) to a slot that is still free. On the engine before the fix of the
// waiting payload it was false: in the run of mutant_100_run.v the invariant on the send path's
// slot failed first, in cycle 578 (a retire cancelled the slot as the send path started it, and
// the slot was freed while the send path sent it), then the lemma in cycle 1111.
//
// The grant's slot is the lowest free one of the group that the slot counts chose, and the
// counts are two cycles old. A turn comes every sixth cycle, so no grant falls between, and the
// lemma holds if nothing else takes a free slot: no slot event other than a grant may meet a free
// slot. The invariants below say where every slot that an event can name stands: the slot being
// filled, the port queues, the loaded jobs, the jobs in flight and their answers, the send queue
// and the slot being sent. The block counts per task at the end keep a retire on the complete
// path away from a slot still to be sent. See mutant_100_lemma.sby for where the induction stops.
//
// Environment: a flash engine answers only jobs it has taken (done_x_valid with a job in flight).
module mutant_100_lemma (
// ports: generated
    input wire clk,
    input wire rst_n,
    input wire core_link_stop,
    input wire core_flash_stop,
    input wire dispatch_valid,
    input wire [4:0] dispatch_tag,
    input wire dispatch_write,
    input wire [31:0] dispatch_address,
    input wire [15:0] dispatch_count,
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

    wire dispatch_ready;
    wire retire_valid;
    wire [4:0] retire_tag;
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
    burst_engine_gold #(.SCOREBOARD_DEPTH(8)) dut (.*);

// ports: end
    localparam [2:0] FREE = 3'd0, FILLING = 3'd1, QUEUED = 3'd2, FLASH = 3'd3, READY = 3'd4, SENDING = 3'd5, CANCELLED = 3'd6;
    wire [95:0]  ss   = dut.slot_state;
    wire [31:0]  inp  = dut.slot_in_port;
    wire [31:0]  ins  = dut.slot_in_send;
    wire [31:0]  sw   = dut.slot_write;
    wire [127:0] pq   = dut.port_queue;
    wire [7:0]   ph   = dut.port_head;
    wire [7:0]   pt   = dut.port_tail;
    wire [9:0]   pc   = dut.port_count;
    wire [31:0]  fq   = dut.flight_queue;
    wire [3:0]   fh   = dut.flight_head;
    wire [3:0]   ft   = dut.flight_tail;
    wire [5:0]   fc   = dut.flight_count;
    wire [159:0] sq   = dut.send_queue;
    wire [4:0]   sh   = dut.send_head;
    wire [4:0]   stl  = dut.send_tail;
    wire [5:0]   sc   = dut.send_count;
    wire [3:0]   pst  = dut.payload_state;
    wire [4:0]   fs   = dut.fill_slot;
    wire         fa   = dut.fill_apply;
    wire         ra   = dut.read_apply;
    wire [4:0]   gs   = dut.grant_slot;
    wire [2:0]   tc   = dut.turn_count;
    wire [1:0]   jl   = dut.job_loaded;
    wire [7:0]   js   = dut.job_slot;
    wire [2:0]   ist  = dut.issue_state;
    wire         ip   = dut.issue_port;
    wire [4:0]   isl  = dut.issue_slot;
    wire [2:0]   sst  = dut.send_state;
    wire [4:0]   ssl  = dut.send_slot;
    wire [2:0]   sss  = dut.send_slot_state;
    wire [1:0]   av   = dut.answer_valid;
    wire [9:0]   as_  = dut.answer_slot;
    wire [1:0]   rv   = dut.result_valid;
    wire [9:0]   rs   = dut.result_slot;

    function automatic [2:0] state_of(input [95:0] v, input [4:0] s);
        state_of = v[s*3 +: 3];
    endfunction

    // environment: a flash engine answers only jobs it has taken
    always @* begin
        if (rst_n) begin
            assume (!done_a_valid || fc[2:0] != 3'd0);
            assume (!done_b_valid || fc[5:3] != 3'd0);
        end
    end

    integer p, k, l;
    reg [4:0] s, s2;
    reg [3:0] i4, i4b;
    reg [1:0] i2, i2b;
    reg [4:0] i5, i5b;
    always @* begin
        // allocation turns every sixth cycle, grants applied in the cycle after
        assert (tc <= 3'd5);
        if (fa || ra)
            assert (tc == 3'd1);
        assert (!(fa && ra));
        if (fa)
            assert (pst == 4'd5 && fs == gs);
        // the lemma: a grant is applied to a free slot
        if (fa || ra)
            assert (state_of(ss, gs) == FREE);

        // the slot being filled
        if (pst == 4'd5 || pst == 4'd6)
            assert (state_of(ss, fs) == FILLING || (pst == 4'd5 && fa && state_of(ss, fs) == FREE));

        // port queues hold queued or cancelled slots of their group, each marked in_port
        for (p = 0; p < 2; p = p + 1) begin
            assert (pc[p*5 +: 5] <= 5'd16);
            assert (pt[p*4 +: 4] == ph[p*4 +: 4] + pc[p*5 +: 4]);
            for (k = 0; k < 16; k = k + 1) begin
                if (k < pc[p*5 +: 5]) begin
                    i4 = ph[p*4 +: 4] + k[3:0];
                    s = {p[0], pq[p*64 + i4*4 +: 4]};
                    assert ((state_of(ss, s) == QUEUED || state_of(ss, s) == CANCELLED) && inp[s]);
                    for (l = k + 1; l < 16; l = l + 1) begin
                        if (l < pc[p*5 +: 5]) begin
                            i4b = ph[p*4 +: 4] + l[3:0];
                            assert (pq[p*64 + i4*4 +: 4] != pq[p*64 + i4b*4 +: 4]);
                        end
                    end
                end
            end
            // a loaded job is the head of its port queue
            if (jl[p]) begin
                assert (pc[p*5 +: 5] != 5'd0);
                assert (js[p*4 +: 4] == pq[p*64 + ph[p*4 +: 4]*4 +: 4]);
                assert (fc[p*3 +: 3] <= 3'd3);
            end
        end
        // the issue pipeline works on the head of a port queue with no job loaded
        assert (ist <= 3'd4);
        if (ist != 3'd0) begin
            assert (!jl[ip]);
            assert (pc[ip*5 +: 5] != 5'd0);
            assert (isl == {ip, pq[ip*64 + ph[ip*4 +: 4]*4 +: 4]});
            assert (fc[ip*3 +: 3] <= 3'd3);
        end

        // jobs in flight, their answers and results: slots in flash, all different
        for (p = 0; p < 2; p = p + 1) begin
            assert (fc[p*3 +: 3] <= 3'd4);
            assert (ft[p*2 +: 2] == fh[p*2 +: 2] + fc[p*3 +: 2]);
            for (k = 0; k < 4; k = k + 1) begin
                if (k < fc[p*3 +: 3]) begin
                    i2 = fh[p*2 +: 2] + k[1:0];
                    s = {p[0], fq[p*16 + i2*4 +: 4]};
                    assert (state_of(ss, s) == FLASH);
                    if (av[p])
                        assert (s != as_[p*5 +: 5]);
                    if (rv[p])
                        assert (s != rs[p*5 +: 5]);
                    for (l = k + 1; l < 4; l = l + 1) begin
                        if (l < fc[p*3 +: 3]) begin
                            i2b = fh[p*2 +: 2] + l[1:0];
                            assert (fq[p*16 + i2*4 +: 4] != fq[p*16 + i2b*4 +: 4]);
                        end
                    end
                end
            end
            if (av[p])
                assert (state_of(ss, as_[p*5 +: 5]) == FLASH && as_[p*5 + 4] == p[0]);
            if (rv[p])
                assert (state_of(ss, rs[p*5 +: 5]) == FLASH && rs[p*5 + 4] == p[0]);
            if (av[p] && rv[p])
                assert (as_[p*5 +: 5] != rs[p*5 +: 5]);
        end

        // the send queue holds read slots not yet sent, each marked in_send
        assert (sc <= 6'd32);
        assert (stl == sh + sc[4:0]);
        for (k = 0; k < 32; k = k + 1) begin
            if (k < sc) begin
                i5 = sh + k[4:0];
                s = sq[i5*5 +: 5];
                assert (ins[s] && !sw[s]);
                assert (state_of(ss, s) == QUEUED || state_of(ss, s) == FLASH || state_of(ss, s) == READY || state_of(ss, s) == CANCELLED);
                for (l = k + 1; l < 32; l = l + 1) begin
                    if (l < sc) begin
                        i5b = sh + l[4:0];
                        assert (s != sq[i5b*5 +: 5]);
                    end
                end
            end
        end
        assert (sst <= 3'd5);
        if (sst == 3'd1 || sst == 3'd2)
            assert (sc != 6'd0 && ssl == sq[sh*5 +: 5]);
        if (sst == 3'd2 && sss == READY)
            assert (state_of(ss, ssl) == READY || state_of(ss, ssl) == CANCELLED);
        if (sst == 3'd3 || sst == 3'd4)
            assert (state_of(ss, ssl) == SENDING);
    end

    // a task that has not aborted has taken as many blocks as it has finished and holds in live
    // slots, never more than its count, and every slot in use belongs to a valid task
    wire [7:0]   task_valid  = dut.task_valid;
    wire [7:0]   task_abort  = dut.task_abort;
    wire [7:0]   task_write  = dut.task_write;
    wire [127:0] task_first  = dut.task_first;
    wire [127:0] task_second = dut.task_second;
    wire [127:0] task_count  = dut.task_count;
    wire [95:0]  slot_task   = dut.slot_task;
    wire [2:0]   prefetch    = dut.prefetch_entry;
    reg  [5:0]   live_slots [0:7];
    integer entry, slot;
    always @* begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            live_slots[entry] = 6'd0;
            for (slot = 0; slot < 32; slot = slot + 1)
                if (slot_task[slot*3 +: 3] == entry && (state_of(ss, slot) == QUEUED || state_of(ss, slot) == FLASH
                        || state_of(ss, slot) == READY || state_of(ss, slot) == SENDING))
                    live_slots[entry] = live_slots[entry] + 6'd1;
        end
        for (slot = 0; slot < 32; slot = slot + 1)
            if (state_of(ss, slot) != FREE && state_of(ss, slot) != CANCELLED)
                assert (task_valid[slot_task[slot*3 +: 3]]);
        for (entry = 0; entry < 8; entry = entry + 1)
            if (task_valid[entry] && !task_abort[entry]) begin
                assert ({1'b0, task_second[entry*16 +: 16]} + {11'd0, live_slots[entry]} == {1'b0, task_first[entry*16 +: 16]});
                assert (task_first[entry*16 +: 16] <= task_count[entry*16 +: 16]);
            end
        if (dut.check_valid) begin
            assert (dut.check_count == task_count[dut.check_entry*16 +: 16]);
            assert (dut.check_second <= task_second[dut.check_entry*16 +: 16]);
        end
        // the prefetch registers see prefetch_entry of the turn before
        if (tc >= 3'd3 && dut.prefetch_candidate && !task_abort[prefetch]) begin
            assert (task_valid[prefetch] && !task_write[prefetch]);
            assert (dut.prefetch_index == task_first[prefetch*16 +: 16]
                && task_first[prefetch*16 +: 16] != task_count[prefetch*16 +: 16]);
        end
    end

endmodule
