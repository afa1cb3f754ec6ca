`timescale 1ns/1ps
module mutant_0_run;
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
    reg transmit_ready = 0;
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
    wire [31:0] p``job_a_block, p``job_b_block;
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

    localparam [3:0] ALLOCATE = 4'd4;
    localparam [4:0] TAG_A = 5'd1, TAG_X = 5'd2, TAG_Y = 5'd3;
    localparam [2:0] ENTRY_X = 3'd1;

    integer cycle = 0;
    always @(posedge clk) if (rst_n) cycle <= cycle + 1;

    // outputs compared at every cycle
    integer first_differ = -1, differ_cycles = 0;
    reg differ_now;
    reg [8*24-1:0] first_signal = "";

`define COMPARE(port, name) \
        if (g_``port !== m_``port) begin \
            if (first_differ < 0 && !differ_now) first_signal = name; \
            differ_now = 1; \
            if (first_differ < 0 || first_differ == cycle) \
                $display("cycle %0d: %0s differs, original %h, mutant %h", cycle, name, g_``port, m_``port); \
        end

    always @(negedge clk) if (rst_n) begin
        differ_now = 0;
        `COMPARE(retire_valid, "retire_valid")
        `COMPARE(retire_tag, "retire_tag")
        `COMPARE(engine_response_valid, "engine_response_valid")
        `COMPARE(engine_response_code, "engine_response_code")
        `COMPARE(engine_response_tag, "engine_response_tag")
        `COMPARE(engine_response_value, "engine_response_value")
        `COMPARE(dispatch_ready, "dispatch_ready")
        `COMPARE(response_ready, "response_ready")
        `COMPARE(payload_ready, "payload_ready")
        `COMPARE(transmit_valid, "transmit_valid")
        `COMPARE(transmit_data, "transmit_data")
        `COMPARE(reserve_gray, "reserve_gray")
        `COMPARE(slots_free, "slots_free")
        `COMPARE(slots_reserved, "slots_reserved")
        `COMPARE(dropped_event, "dropped_event")
        `COMPARE(die_failure_event, "die_failure_event")
        `COMPARE(link_bank, "link_bank")
        `COMPARE(link_enable, "link_enable")
        `COMPARE(link_write, "link_write")
        `COMPARE(link_address, "link_address")
        `COMPARE(link_write_data, "link_write_data")
        `COMPARE(job_a_valid, "job_a_valid")
        `COMPARE(job_a_write, "job_a_write")
        `COMPARE(job_a_slot, "job_a_slot")
        `COMPARE(job_a_bank, "job_a_bank")
        `COMPARE(job_a_block, "job_a_block")
        `COMPARE(job_b_valid, "job_b_valid")
        `COMPARE(job_b_write, "job_b_write")
        `COMPARE(job_b_slot, "job_b_slot")
        `COMPARE(job_b_bank, "job_b_bank")
        `COMPARE(job_b_block, "job_b_block")
        if (differ_now) begin
            if (first_differ < 0) first_differ = cycle;
            differ_cycles = differ_cycles + 1;
        end
    end

    // retire of X in each design, and the payload state at the original's
    integer retire_x_gold = -1, retire_x_mutant = -1;
    reg waiting_at_retire = 0;
    always @(posedge clk) if (rst_n) begin
        if (dut.retire_now && dut.check_entry == ENTRY_X && retire_x_gold < 0) begin
            retire_x_gold <= cycle;
            waiting_at_retire <= dut.payload_state == ALLOCATE;
        end
        if (mut.retire_now && mut.check_entry == ENTRY_X && retire_x_mutant < 0)
            retire_x_mutant <= cycle;
    end

    // flash engine model, one answer on a port every other cycle in flight order. it looks at the
    // original's tables only, so both designs see the same inputs. the job of entry X is held
    // until fail_x is set and then answered with status 1 (dropped), every other job with 0
    integer held_a = 0, held_b = 0;
    reg fail_x = 0;
    reg [4:0] head_a, head_b;
    always @(posedge clk) if (rst_n) begin
        held_a <= held_a + (g_job_a_valid & job_a_ready) - done_a_valid;
        held_b <= held_b + (g_job_b_valid & job_b_ready) - done_b_valid;
    end
    always @(negedge clk) if (rst_n) begin
        head_a = {1'b0, dut.flight_queue[dut.flight_head[1:0]*4 +: 4]};
        head_b = {1'b1, dut.flight_queue[16 + dut.flight_head[3:2]*4 +: 4]};
        if (held_a > 0 && !done_a_valid && (dut.slot_task[head_a*3 +: 3] != ENTRY_X || fail_x)) begin
            done_a_valid = 1; done_a_status = dut.slot_task[head_a*3 +: 3] == ENTRY_X ? 2'd1 : 2'd0;
        end else begin
            done_a_valid = 0; done_a_status = 0;
        end
        if (held_b > 0 && !done_b_valid && (dut.slot_task[head_b*3 +: 3] != ENTRY_X || fail_x)) begin
            done_b_valid = 1; done_b_status = dut.slot_task[head_b*3 +: 3] == ENTRY_X ? 2'd1 : 2'd0;
        end else begin
            done_b_valid = 0; done_b_status = 0;
        end
    end

    // event log of the original
    integer error_cycle = -1;
    always @(posedge clk) if (rst_n) begin
        if (dut.dispatch_take) $display("cycle %0d: dispatch into entry %0d: tag %0d write %0d count %0d", cycle, dut.free_entry, dispatch_tag, dispatch_write, dispatch_count);
        if (dut.read_apply && dut.grant_entry == ENTRY_X) $display("cycle %0d: read grant applied for X: slot %0d", cycle, dut.grant_slot);
        if (dut.fill_apply) $display("cycle %0d: fill grant applied: slot %0d, entry %0d", cycle, dut.grant_slot, dut.grant_entry);
        if ((done_a_valid && done_a_status != 0) || (done_b_valid && done_b_status != 0)) begin
            $display("cycle %0d: flash answer with status 1 on port %s", cycle, done_a_valid && done_a_status != 0 ? "a" : "b");
            error_cycle <= cycle;
        end
        if (dut.retire_now) $display("cycle %0d: original retires entry %0d (abort %0d)", cycle, dut.check_entry, dut.check_abort);
        if (mut.retire_now) $display("cycle %0d: mutant retires entry %0d (abort %0d)", cycle, mut.check_entry, mut.check_abort);
        if (dut.send_finish) $display("cycle %0d: send ends on slot %0d", cycle, dut.send_slot);
    end

    task push(input [1:0] kind, input [15:0] data);
        begin
            @(negedge clk);
            payload_valid = 1; payload_data = {kind, data};
            while (!g_payload_ready) @(negedge clk);
        end
    endtask

    task dispatch_task(input [4:0] tag, input write, input [31:0] address, input [15:0] count);
        begin
            @(negedge clk);
            while (!g_dispatch_ready) @(negedge clk);
            dispatch_valid = 1; dispatch_tag = tag; dispatch_write = write; dispatch_address = address; dispatch_count = count;
            @(negedge clk); dispatch_valid = 0;
        end
    endtask

    integer grant_y_cycle = -1;
    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1;

        // send path held in a response, so no read slot is sent or skipped
        @(negedge clk);
        response_valid = 1;
        @(negedge clk); response_valid = 0;

        // read tasks A and X take every slot
        dispatch_task(TAG_A, 1'b0, 32'h1000, 16'd40);
        dispatch_task(TAG_X, 1'b0, 32'h2000, 16'd1);
        while (dut.free_vector != 32'd0) @(negedge clk);
        $display("cycle %0d: no slot free", cycle);

        // write payload of Y waits for a slot
        dispatch_task(TAG_Y, 1'b1, 32'h3000, 16'd1);
        push(2'd0, {11'd0, TAG_Y});
        push(2'd1, 16'd0);
        @(negedge clk); payload_valid = 0;
        while (dut.payload_state != ALLOCATE) @(negedge clk);
        $display("cycle %0d: payload of Y in PAYLOAD_ALLOCATE, fill_entry %0d", cycle, dut.fill_entry);

        // X aborts on its flash error while the payload waits
        repeat (20) @(negedge clk);
        fail_x = 1;
        while (retire_x_gold < 0) @(negedge clk);
        repeat (40) @(negedge clk);
        $display("cycle %0d: mutant has %0sretired X", cycle, retire_x_mutant < 0 ? "not " : "");

        // the send path goes on, a slot frees and the payload is granted
        transmit_ready = 1;
        while (!dut.fill_apply) @(negedge clk);
        grant_y_cycle = cycle;
        while (retire_x_mutant < 0 && cycle < grant_y_cycle + 40) @(negedge clk);
        repeat (10) @(negedge clk);

        $display("flash error of X in cycle %0d; original retires X in cycle %0d (payload waiting %0d), mutant in cycle %0d",
            error_cycle, retire_x_gold, waiting_at_retire, retire_x_mutant);
        $display("outputs differ in %0d cycles, first %0d", differ_cycles, first_differ);
        if (!waiting_at_retire || dut.fill_entry == ENTRY_X)
            $display("RESULT: the run did not go as planned");
        else if (first_differ >= 0)
            $display("RESULT: mutant differs in cycle %0d, first on %0s", first_differ, first_signal);
        else
            $display("RESULT: no difference");
        $finish;
    end

    initial begin
        #200000;
        $display("RESULT: time-out");
        $finish;
    end
endmodule
