module burst_engine #(
    parameter SCOREBOARD_DEPTH = 16
) (
    input             clk,
    input             rst_n,
    input             core_link_stop,
    input             core_flash_stop,

    input             dispatch_valid,
    output            dispatch_ready,
    input      [4:0]  dispatch_tag,
    input             dispatch_write,
    input      [31:0] dispatch_address,
    input      [15:0] dispatch_count,

    output reg        retire_valid,
    output reg [4:0]  retire_tag,
    output reg        engine_response_valid,
    input             engine_response_ready,
    output reg [3:0]  engine_response_code,
    output reg [7:0]  engine_response_tag,
    output reg [15:0] engine_response_value,

    input             response_valid,
    output            response_ready,
    input      [15:0] response_word0,
    input      [15:0] response_word1,
    input             response_started,

    input             payload_valid,
    output            payload_ready,
    input      [17:0] payload_data,

    output            transmit_valid,
    input             transmit_ready,
    output reg [18:0] transmit_data,

    output reg [5:0]  reserve_gray,
    output reg [5:0]  slots_free,
    output     [5:0]  slots_reserved,
    output            dropped_event,
    output            die_failure_event,

    output     [2:0]  link_bank,
    output            link_enable,
    output            link_write,
    output     [8:0]  link_address,
    output     [31:0] link_write_data,
    input      [31:0] link_read_data,

    output            job_a_valid,
    input             job_a_ready,
    output            job_a_write,
    output     [1:0]  job_a_slot,
    output     [1:0]  job_a_bank,
    output     [31:0] job_a_block,
    input             done_a_valid,
    input      [1:0]  done_a_status,

    output            job_b_valid,
    input             job_b_ready,
    output            job_b_write,
    output     [1:0]  job_b_slot,
    output     [1:0]  job_b_bank,
    output     [31:0] job_b_block,
    input             done_b_valid,
    input      [1:0]  done_b_status
);

    localparam DEPTH = SCOREBOARD_DEPTH;
    localparam ENTRY_BITS = DEPTH > 16 ? 5 : (DEPTH > 8 ? 4 : 3);
    localparam [31:0] LAST_INDEX = DEPTH - 1;
    localparam [ENTRY_BITS-1:0] LAST_ENTRY = LAST_INDEX[ENTRY_BITS-1:0];

    localparam SLOT_FREE      = 3'd0;
    localparam SLOT_FILLING   = 3'd1;
    localparam SLOT_QUEUED    = 3'd2;
    localparam SLOT_FLASH     = 3'd3;
    localparam SLOT_READY     = 3'd4;
    localparam SLOT_SENDING   = 3'd5;
    localparam SLOT_CANCELLED = 3'd6;

    localparam PAYLOAD_HEADER   = 4'd0;
    localparam PAYLOAD_INDEX    = 4'd1;
    localparam PAYLOAD_MATCH    = 4'd2;
    localparam PAYLOAD_CHECK    = 4'd3;
    localparam PAYLOAD_ALLOCATE = 4'd4;
    localparam PAYLOAD_BODY     = 4'd5;
    localparam PAYLOAD_END      = 4'd6;
    localparam PAYLOAD_DROP     = 4'd7;
    localparam PAYLOAD_RESPOND  = 4'd8;

    localparam ISSUE_IDLE    = 3'd0;
    localparam ISSUE_LOOKUP  = 3'd1;
    localparam ISSUE_TASK    = 3'd2;
    localparam ISSUE_ADDRESS = 3'd3;
    localparam ISSUE_CARRY   = 3'd4;

    localparam SEND_IDLE     = 3'd0;
    localparam SEND_LOOKUP   = 3'd1;
    localparam SEND_TASK     = 3'd2;
    localparam SEND_PREFILL  = 3'd3;
    localparam SEND_DATA     = 3'd4;
    localparam SEND_RESPONSE = 3'd5;

    localparam RESPONSE_COMPLETE = 4'd4;
    localparam RESPONSE_ERROR    = 4'd7;

    // task table
    reg  [DEPTH-1:0]    task_valid;
    reg  [DEPTH-1:0]    task_write;
    reg  [DEPTH-1:0]    task_abort;
    reg  [DEPTH-1:0]    task_failed;
    reg  [DEPTH-1:0]    task_accounted;
    reg  [DEPTH-1:0]    task_abort_settled;
    reg  [5*DEPTH-1:0]  task_tag;
    reg  [32*DEPTH-1:0] task_address;
    reg  [16*DEPTH-1:0] task_count;
    reg  [16*DEPTH-1:0] task_first;
    reg  [16*DEPTH-1:0] task_second;
    wire                first_bump;
    wire [ENTRY_BITS-1:0] first_target;
    wire [15:0]         first_next;
    reg  [15:0]         fill_first;
    reg  [15:0]         first_after_fill;
    reg                 prefetch_open;
    reg  [15:0]         prefetch_first;
    reg  [15:0]         prefetch_index;
    reg  [15:0]         prefetch_count;
    reg  [15:0]         first_after_prefetch;
    reg  [2*DEPTH-1:0]  second_step;

    // slot table
    reg  [95:0]   slot_state;
    reg  [32*ENTRY_BITS-1:0] slot_task;
    reg  [511:0]  slot_index;
    reg  [31:0]   slot_write;
    reg  [31:0]   slot_in_port;
    reg  [31:0]   slot_in_send;

    // slot events
    reg  [31:0]   event_fill;
    reg  [31:0]   event_read;
    reg  [31:0]   event_commit;
    reg  [31:0]   event_release;
    reg  [31:0]   event_issue;
    reg  [31:0]   event_port_pop;
    reg  [31:0]   event_done_free;
    reg  [31:0]   event_done_ready;
    reg  [31:0]   event_cancel;
    reg  [31:0]   event_send_start;
    reg  [31:0]   event_send_pop;
    reg  [31:0]   event_send_end;
    reg  [31:0]   free_vector;
    reg  [31:0]   unheld_vector;

    // dispatch
    reg           dispatch_hold;
    reg  [ENTRY_BITS-1:0] free_entry;
    reg           free_entry_valid;
    wire          dispatch_take;

    // slot counts and allocation
    reg  [4:0]    count_free_a;
    reg  [4:0]    count_free_b;
    reg  [5:0]    count_unheld;
    reg  [5:0]    reserve_seen;
    reg           group_a_more;
    reg           group_b_more;
    reg           any_free;
    reg           spare_available;
    reg           reserve_wanted;
    reg           tie_prefer_b;
    reg  [2:0]    turn_count;
    wire          turn;
    wire          choose_b;
    reg  [3:0]    pick_a;
    reg  [3:0]    pick_b;
    wire [4:0]    pick_slot;
    wire          fill_grant;
    wire          fill_deny;
    wire          reserve_make;
    wire          read_grant;
    reg           fill_apply;
    reg           read_apply;
    reg  [4:0]    grant_slot;
    reg  [ENTRY_BITS-1:0] grant_entry;
    reg  [15:0]   grant_index;
    reg  [15:0]   grant_first_next;
    reg  [ENTRY_BITS-1:0] prefetch_entry;
    reg           prefetch_candidate;

    // reservations
    reg  [5:0]    reserve_count;
    reg  [5:0]    reserve_running;
    wire [5:0]    reserve_running_next;
    wire          release_reservation;
    wire          reservation_held;
    reg  [21:0]   reserve_need;
    reg  [15:0]   need_add;
    reg  [15:0]   need_subtract;
    reg  [7:0]    need_small;
    reg  [16:0]   need_large_delta;
    reg  [7:0]    need_small_delayed;
    reg  [21:0]   need_delta;
    reg  [7:0]    need_small_next;

    // payload
    reg  [3:0]    payload_state;
    reg  [4:0]    packet_tag;
    reg  [15:0]   packet_index;
    reg  [DEPTH-1:0] match_vector;
    reg  [ENTRY_BITS-1:0] fill_entry;
    reg  [4:0]    fill_slot;
    reg  [8:0]    word_count;
    reg  [15:0]   low_half;
    reg           packet_bad;
    reg  [1:0]    drop_code;
    reg           end_good;
    reg           write_pending;
    reg  [31:0]   write_word;
    reg  [8:0]    write_address;
    reg  [2:0]    write_bank;
    wire [1:0]    payload_kind;
    wire          payload_take;
    reg  [ENTRY_BITS-1:0] match_entry;
    reg           match_found;
    reg  [15:0]   match_first;
    reg  [15:0]   match_count;
    reg           match_abort;
    wire          fill_abort;
    reg           fill_abort_seen;
    wire          end_commit;
    wire          end_release;
    wire          end_step;
    wire          drop_end;
    wire          drop_good_end;
    reg           drop_response;

    // port queues, two ports of sixteen entries
    reg  [127:0]  port_queue;
    reg  [7:0]    port_head;
    reg  [7:0]    port_tail;
    reg  [9:0]    port_count;
    reg  [1:0]    port_push;
    reg  [3:0]    push_slot;
    reg  [1:0]    port_pop;

    // job issue, shared by both ports
    reg  [2:0]    issue_state;
    reg           issue_port;
    reg  [4:0]    issue_slot;
    reg  [2:0]    issue_slot_state;
    reg  [ENTRY_BITS-1:0] issue_task;
    reg  [15:0]   issue_index;
    reg  [31:0]   issue_address;
    reg           issue_write;
    reg  [16:0]   issue_low;
    reg  [15:0]   issue_high;
    reg  [1:0]    job_loaded;
    reg  [1:0]    job_live;
    reg  [7:0]    job_slot;
    reg  [2*ENTRY_BITS-1:0] job_task;
    reg  [1:0]    job_write;
    reg  [63:0]   job_block;
    wire [1:0]    job_ready;
    wire [1:0]    job_abort;
    wire [1:0]    job_offer;
    wire [1:0]    job_take;
    wire [1:0]    job_cancel;
    wire          issue_skip;
    wire          issue_start;
    wire          issue_port_next;

    // jobs in flight and their answers
    reg  [31:0]   flight_queue;
    reg  [3:0]    flight_head;
    reg  [3:0]    flight_tail;
    reg  [5:0]    flight_count;
    wire [1:0]    done_valid;
    wire [3:0]    done_status;
    reg  [1:0]    answer_valid;
    reg  [9:0]    answer_slot;
    reg  [3:0]    answer_status;
    reg  [1:0]    result_valid;
    reg  [9:0]    result_slot;
    reg  [3:0]    result_status;
    reg  [2*ENTRY_BITS-1:0] result_task;
    reg  [1:0]    result_write;

    // send queue, in allocation order
    reg  [159:0]  send_queue;
    reg  [4:0]    send_head;
    reg  [4:0]    send_tail;
    reg  [5:0]    send_count;
    reg  [2:0]    send_state;
    reg  [4:0]    send_slot;
    reg  [2:0]    send_slot_state;
    reg  [ENTRY_BITS-1:0] send_task;
    reg  [15:0]   send_index;
    reg  [4:0]    send_tag;
    reg  [15:0]   send_task_count;
    reg           send_last;
    reg  [8:0]    send_word;
    reg  [15:0]   response_first;
    reg  [15:0]   response_second;
    reg  [6:0]    fetch_word;
    reg           fetch_running;
    reg  [2:0]    fetch_credit;
    reg  [2:0]    fetch_pipe;
    reg  [127:0]  fetch_buffer;
    reg  [1:0]    buffer_head;
    reg  [1:0]    buffer_tail;
    reg  [2:0]    buffer_count;
    wire          fetch_issue;
    wire          fetch_arrive;
    wire          send_take;
    wire          send_consume;
    wire          send_finish;
    wire          send_begin;
    wire          send_skip;
    wire          response_take;
    wire [31:0]   buffer_word;

    // retire
    reg  [ENTRY_BITS-1:0] retire_entry;
    reg           check_valid;
    reg           check_abort;
    reg           check_settled;
    reg  [ENTRY_BITS-1:0] check_entry;
    reg  [15:0]   check_second;
    reg  [15:0]   check_count;
    reg  [15:0]   check_first;
    wire          check_complete;
    reg           check_busy;
    wire          retire_now;
    wire          account_now;
    reg  [31:0]   busy_vector;

    // task-ending responses between the response register and the lane
    wire          started_seen;
    reg           started_last;
    wire          sent_pop;
    wire          sent_push;
    wire          sent_tracked;
    reg  [79:0]   sent_tags;
    reg  [15:0]   sent_marks;
    reg  [3:0]    sent_head;
    reg  [3:0]    sent_tail;
    reg  [4:0]    sent_count;
    reg  [31:0]   ending_pending;
    reg  [31:0]   ending_failed;
    reg  [31:0]   owed;
    reg  [31:0]   owed_failed;
    reg  [4:0]    owed_tag;
    reg           owed_load;
    wire          stop_end;
    wire          complete_held;

    // stops and events
    reg           link_stop_seen;
    reg  [3:0]    dropped_pending;
    reg  [1:0]    failure_pending;
    reg  [2:0]    dropped_new;
    reg  [1:0]    failure_new;

    function [4:0] count16;
        input [15:0] bits;
        integer k;
        begin
            count16 = 5'd0;
            for (k = 0; k < 16; k = k + 1)
                count16 = count16 + {4'd0, bits[k]};
        end
    endfunction

    function [3:0] lowest16;
        input [15:0] bits;
        integer k;
        begin
            lowest16 = 4'd0;
            for (k = 15; k >= 0; k = k - 1)
                if (bits[k])
                    lowest16 = k[3:0];
        end
    endfunction

    // slot views
    always @* begin : slot_views
        integer s;
        for (s = 0; s < 32; s = s + 1) begin
            free_vector[s] = slot_state[s*3 +: 3] == SLOT_FREE;
            unheld_vector[s] = slot_state[s*3 +: 3] == SLOT_FREE | slot_state[s*3 +: 3] == SLOT_FILLING;
        end
    end

    // dispatch into a free entry
    // a dispatch is taken at most every other cycle, because the free entry is found from the last cycle's table
    assign dispatch_ready = free_entry_valid & ~dispatch_hold & ~core_link_stop;
    assign dispatch_take = dispatch_valid & dispatch_ready;

    always @(posedge clk or negedge rst_n) begin : dispatch_entry
        integer e;
        if (!rst_n) begin
            dispatch_hold <= 1'b0;
            free_entry <= {ENTRY_BITS{1'b0}};
            free_entry_valid <= 1'b0;
        end else begin
            dispatch_hold <= dispatch_take;
            free_entry_valid <= 1'b0;
            free_entry <= {ENTRY_BITS{1'b0}};
            for (e = DEPTH - 1; e >= 0; e = e - 1) begin
                if (!task_valid[e]) begin
                    free_entry_valid <= 1'b1;
                    free_entry <= e[ENTRY_BITS-1:0];
                end
            end
        end
    end

    // slot counts, two stages behind the table
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_free_a <= 5'd16;
            count_free_b <= 5'd16;
            count_unheld <= 6'd32;
            reserve_seen <= 6'd0;
            group_a_more <= 1'b0;
            group_b_more <= 1'b0;
            any_free <= 1'b1;
            spare_available <= 1'b1;
            reserve_wanted <= 1'b0;
            slots_free <= 6'd32;
        end else begin
            count_free_a <= count16(free_vector[15:0]);
            count_free_b <= count16(free_vector[31:16]);
            count_unheld <= {1'b0, count16(unheld_vector[15:0])} + {1'b0, count16(unheld_vector[31:16])};
            reserve_seen <= reserve_count;
            group_a_more <= count_free_a > count_free_b;
            group_b_more <= count_free_b > count_free_a;
            any_free <= count_free_a != 5'd0 | count_free_b != 5'd0;
            spare_available <= count_unheld > reserve_seen;
            reserve_wanted <= ~reserve_need[21] & reserve_need != 22'd0;
            slots_free <= {1'b0, count_free_a} + {1'b0, count_free_b};
        end
    end

    assign slots_reserved = reserve_count;

    // allocation turns, on a tie the group not taken last
    // a turn comes every sixth cycle, so the counts and the reserve need seen by a turn already include the last one, and a grant is applied to the tables a cycle after its turn
    assign turn = turn_count == 3'd0;
    assign choose_b = group_b_more | (~group_a_more & tie_prefer_b);

    always @* begin
        pick_a = lowest16(free_vector[15:0]);
        pick_b = lowest16(free_vector[31:16]);
    end

    assign pick_slot = choose_b ? {1'b1, pick_b} : {1'b0, pick_a};
    // a waiting payload is dropped once its entry no longer holds its write task, which can be
    // retired and replaced between the match and the turn
    assign fill_abort = task_abort[fill_entry] | ~task_valid[fill_entry] | ~task_write[fill_entry] | task_tag[fill_entry*5 +: 5] != packet_tag;
    assign fill_grant = turn & payload_state == PAYLOAD_ALLOCATE & any_free & ~fill_abort & ~core_link_stop;
    assign fill_deny = turn & payload_state == PAYLOAD_ALLOCATE & fill_abort;
    assign reserve_make = turn & payload_state != PAYLOAD_ALLOCATE & ~core_link_stop & reserve_wanted & spare_available;
    assign read_grant = turn & payload_state != PAYLOAD_ALLOCATE & ~reserve_wanted & spare_available & any_free & prefetch_candidate & ~task_abort[prefetch_entry];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_count <= 3'd0;
            tie_prefer_b <= 1'b0;
            fill_apply <= 1'b0;
            read_apply <= 1'b0;
            grant_slot <= 5'd0;
            grant_entry <= {ENTRY_BITS{1'b0}};
            grant_index <= 16'd0;
            grant_first_next <= 16'd0;
            prefetch_entry <= {ENTRY_BITS{1'b0}};
            prefetch_candidate <= 1'b0;
            prefetch_open <= 1'b0;
            prefetch_first <= 16'd0;
            prefetch_count <= 16'd0;
            prefetch_index <= 16'd0;
        end else begin
            turn_count <= turn_count == 3'd5 ? 3'd0 : turn_count + 3'd1;
            if (fill_grant | read_grant)
                tie_prefer_b <= ~pick_slot[4];
            fill_apply <= fill_grant;
            read_apply <= read_grant;
            grant_slot <= pick_slot;
            grant_entry <= fill_grant ? fill_entry : prefetch_entry;
            grant_index <= fill_grant ? packet_index : prefetch_index;
            grant_first_next <= first_after_prefetch;
            if (turn)
                prefetch_entry <= prefetch_entry == LAST_ENTRY ? {ENTRY_BITS{1'b0}} : prefetch_entry + 1'b1;
            prefetch_open <= task_valid[prefetch_entry] & ~task_write[prefetch_entry] & ~task_abort[prefetch_entry];
            prefetch_first <= task_first[prefetch_entry*16 +: 16];
            prefetch_count <= task_count[prefetch_entry*16 +: 16];
            prefetch_candidate <= prefetch_open & prefetch_first != prefetch_count;
            prefetch_index <= prefetch_first;
        end
    end

    // reservations and their gray count
    assign reservation_held = reserve_count != 6'd0;
    assign release_reservation = (end_step & end_good) | drop_good_end;
    assign reserve_running_next = reserve_running + 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_count <= 6'd0;
            reserve_running <= 6'd0;
            reserve_gray <= 6'd0;
        end else if (core_link_stop) begin
            reserve_count <= 6'd0;
            reserve_running <= 6'd0;
            reserve_gray <= 6'd0;
        end else begin
            reserve_count <= reserve_count + {5'd0, reserve_make} - {5'd0, release_reservation & reservation_held};
            if (reserve_make) begin
                reserve_running <= reserve_running_next;
                reserve_gray <= reserve_running_next ^ (reserve_running_next >> 1);
            end
        end
    end

    // reserve need: write blocks still to arrive less the slots reserved for them
    always @* begin
        need_small_next = 8'd0;
        if (core_link_stop)
            need_small_next = {2'd0, reserve_count};
        if (release_reservation & reservation_held & ~end_commit)
            need_small_next = need_small_next + 8'd1;
        if (end_commit & ~reservation_held)
            need_small_next = need_small_next - 8'd1;
        if (reserve_make)
            need_small_next = need_small_next - 8'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            need_add <= 16'd0;
            need_subtract <= 16'd0;
            need_small <= 8'd0;
            need_large_delta <= 17'd0;
            need_small_delayed <= 8'd0;
            need_delta <= 22'd0;
            reserve_need <= 22'd0;
        end else begin
            need_add <= dispatch_take & dispatch_write ? dispatch_count : 16'd0;
            need_subtract <= account_now ? check_count - check_first : 16'd0;
            need_small <= need_small_next;
            need_large_delta <= {1'b0, need_add} - {1'b0, need_subtract};
            need_small_delayed <= need_small;
            need_delta <= {{5{need_large_delta[16]}}, need_large_delta} + {{14{need_small_delayed[7]}}, need_small_delayed};
            reserve_need <= reserve_need + need_delta;
        end
    end

    // payload from the link
    assign payload_kind = payload_data[17:16];
    assign payload_ready = ~core_link_stop & (payload_state == PAYLOAD_HEADER | payload_state == PAYLOAD_INDEX | payload_state == PAYLOAD_BODY | payload_state == PAYLOAD_DROP);
    assign payload_take = payload_valid & payload_ready;
    assign end_step = payload_state == PAYLOAD_END & ~turn & ~read_apply & ~write_pending & ~core_link_stop;
    // a commit looks at the abort flag of the cycle before, so an abort counts only once it has settled for a cycle
    assign end_commit = end_step & end_good & ~fill_abort_seen;
    assign end_release = end_step & ~end_commit;
    assign drop_end = payload_state == PAYLOAD_DROP & payload_take & payload_kind == 2'd3;
    assign drop_good_end = drop_end & payload_data[0];

    always @* begin : match_lookup
        integer e;
        match_entry = {ENTRY_BITS{1'b0}};
        match_found = 1'b0;
        match_first = 16'd0;
        match_count = 16'd0;
        match_abort = 1'b0;
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (match_vector[e]) begin
                match_entry = match_entry | e[ENTRY_BITS-1:0];
                match_found = 1'b1;
                match_first = match_first | task_first[e*16 +: 16];
                match_count = match_count | task_count[e*16 +: 16];
                match_abort = match_abort | task_abort[e];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin : payload
        integer e;
        if (!rst_n) begin
            payload_state <= PAYLOAD_HEADER;
            packet_tag <= 5'd0;
            packet_index <= 16'd0;
            match_vector <= {DEPTH{1'b0}};
            fill_entry <= {ENTRY_BITS{1'b0}};
            fill_slot <= 5'd0;
            word_count <= 9'd0;
            low_half <= 16'd0;
            packet_bad <= 1'b0;
            drop_code <= 2'd0;
            end_good <= 1'b0;
            write_pending <= 1'b0;
            write_word <= 32'd0;
            write_address <= 9'd0;
            write_bank <= 3'd0;
        end else if (core_link_stop) begin
            payload_state <= PAYLOAD_HEADER;
            write_pending <= 1'b0;
        end else begin
            write_pending <= 1'b0;
            case (payload_state)
                PAYLOAD_HEADER: begin
                    if (payload_take & payload_kind == 2'd0) begin
                        packet_tag <= payload_data[4:0];
                        payload_state <= PAYLOAD_INDEX;
                    end
                end

                PAYLOAD_INDEX: begin
                    if (payload_take) begin
                        case (payload_kind)
                            2'd0: packet_tag <= payload_data[4:0];
                            2'd1: begin
                                packet_index <= payload_data[15:0];
                                payload_state <= PAYLOAD_MATCH;
                            end
                            2'd2: begin
                                drop_code <= 2'd0;
                                payload_state <= PAYLOAD_DROP;
                            end
                            default: payload_state <= PAYLOAD_HEADER;
                        endcase
                    end
                end

                PAYLOAD_MATCH: begin
                    for (e = 0; e < DEPTH; e = e + 1)
                        match_vector[e] <= task_valid[e] & task_write[e] & task_tag[e*5 +: 5] == packet_tag;
                    payload_state <= PAYLOAD_CHECK;
                end

                PAYLOAD_CHECK: begin
                    fill_entry <= match_entry;
                    if (~match_found | match_first == match_count) begin
                        drop_code <= 2'd2;
                        payload_state <= PAYLOAD_DROP;
                    end else if (match_abort) begin
                        drop_code <= 2'd0;
                        payload_state <= PAYLOAD_DROP;
                    end else if (packet_index != match_first) begin
                        drop_code <= 2'd3;
                        payload_state <= PAYLOAD_DROP;
                    end else begin
                        payload_state <= PAYLOAD_ALLOCATE;
                    end
                end

                PAYLOAD_ALLOCATE: begin
                    word_count <= 9'd0;
                    packet_bad <= 1'b0;
                    if (fill_grant) begin
                        fill_slot <= pick_slot;
                        payload_state <= PAYLOAD_BODY;
                    end else if (fill_deny) begin
                        drop_code <= 2'd0;
                        payload_state <= PAYLOAD_DROP;
                    end
                end

                PAYLOAD_BODY: begin
                    if (payload_take) begin
                        case (payload_kind)
                            2'd2: begin
                                word_count <= word_count + 9'd1;
                                if (word_count[8])
                                    packet_bad <= 1'b1;
                                else if (word_count[0]) begin
                                    write_pending <= 1'b1;
                                    write_word <= {payload_data[15:0], low_half};
                                    write_address <= {fill_slot[1:0], word_count[7:1]};
                                    write_bank <= fill_slot[4:2];
                                end else begin
                                    low_half <= payload_data[15:0];
                                end
                            end
                            2'd3: begin
                                end_good <= payload_data[0] & ~packet_bad & word_count == 9'd256;
                                payload_state <= PAYLOAD_END;
                            end
                            default: packet_bad <= 1'b1;
                        endcase
                    end
                end

                PAYLOAD_END: begin
                    if (end_step)
                        payload_state <= PAYLOAD_HEADER;
                end

                PAYLOAD_DROP: begin
                    if (payload_take & payload_kind == 2'd3) begin
                        if (payload_data[0] & drop_code != 2'd0)
                            payload_state <= PAYLOAD_RESPOND;
                        else
                            payload_state <= PAYLOAD_HEADER;
                    end
                end

                default: begin
                    if (drop_response)
                        payload_state <= PAYLOAD_HEADER;
                end
            endcase
        end
    end

    // port queues
    always @* begin
        port_push = 2'd0;
        push_slot = 4'd0;
        if (end_commit) begin
            port_push[fill_slot[4]] = 1'b1;
            push_slot = fill_slot[3:0];
        end
        if (read_apply) begin
            port_push[grant_slot[4]] = 1'b1;
            push_slot = grant_slot[3:0];
        end
    end

    // every queue entry is written through its own compare, because verilator misreads the negative shift that yosys writes for an indexed store
    always @(posedge clk or negedge rst_n) begin : port_queues
        integer p;
        integer k;
        if (!rst_n) begin
            port_queue <= 128'd0;
            port_head <= 8'd0;
            port_tail <= 8'd0;
            port_count <= 10'd0;
        end else begin
            for (p = 0; p < 2; p = p + 1) begin
                for (k = 0; k < 16; k = k + 1)
                    if (port_push[p] & port_tail[p*4 +: 4] == k[3:0])
                        port_queue[p*64 + k*4 +: 4] <= push_slot;
                if (port_push[p])
                    port_tail[p*4 +: 4] <= port_tail[p*4 +: 4] + 4'd1;
                if (port_pop[p])
                    port_head[p*4 +: 4] <= port_head[p*4 +: 4] + 4'd1;
                port_count[p*5 +: 5] <= port_count[p*5 +: 5] + {4'd0, port_push[p]} - {4'd0, port_pop[p]};
            end
        end
    end

    // job issue
    // one lookup pipeline serves both ports in turn and loads a job register per port
    assign job_ready = {job_b_ready, job_a_ready};
    // a job is dropped once its task aborts or its slot has been cancelled, since the entry may by then hold a new task
    // the slot check may be a cycle old, because a new task can take the entry only a cycle after the cancel
    assign job_abort[0] = task_abort[job_task[ENTRY_BITS-1:0]] | ~job_live[0];
    assign job_abort[1] = task_abort[job_task[2*ENTRY_BITS-1:ENTRY_BITS]] | ~job_live[1];
    assign job_offer = job_loaded & ~job_abort & {2{~core_flash_stop}};
    assign job_take = job_offer & job_ready;
    assign job_cancel = job_loaded & job_abort;
    assign issue_port_next = port_count[issue_port*5 +: 5] != 5'd0 & ~job_loaded[issue_port] & flight_count[issue_port*3 +: 3] != 3'd4 ? issue_port : ~issue_port;
    assign issue_start = issue_state == ISSUE_IDLE & port_count[issue_port_next*5 +: 5] != 5'd0 & ~job_loaded[issue_port_next] & flight_count[issue_port_next*3 +: 3] != 3'd4;
    assign issue_skip = issue_state == ISSUE_TASK & issue_slot_state != SLOT_QUEUED;

    always @* begin
        port_pop = job_take | job_cancel;
        if (issue_skip)
            port_pop[issue_port] = 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin : job_issue
        integer p;
        if (!rst_n) begin
            issue_state <= ISSUE_IDLE;
            issue_port <= 1'b0;
            issue_slot <= 5'd0;
            issue_slot_state <= SLOT_FREE;
            issue_task <= {ENTRY_BITS{1'b0}};
            issue_index <= 16'd0;
            issue_address <= 32'd0;
            issue_write <= 1'b0;
            issue_low <= 17'd0;
            issue_high <= 16'd0;
            job_loaded <= 2'd0;
            job_live <= 2'd0;
            job_slot <= 8'd0;
            job_task <= {2*ENTRY_BITS{1'b0}};
            job_write <= 2'd0;
            job_block <= 64'd0;
        end else begin
            job_loaded <= job_loaded & ~job_take & ~job_cancel;
            job_live[0] <= slot_state[{1'b0, job_slot[3:0]}*3 +: 3] == SLOT_QUEUED;
            job_live[1] <= slot_state[{1'b1, job_slot[7:4]}*3 +: 3] == SLOT_QUEUED;
            case (issue_state)
                ISSUE_IDLE: begin
                    issue_port <= issue_port_next;
                    issue_slot <= {issue_port_next, port_queue[issue_port_next*64 + port_head[issue_port_next*4 +: 4]*4 +: 4]};
                    if (issue_start)
                        issue_state <= ISSUE_LOOKUP;
                end

                ISSUE_LOOKUP: begin
                    issue_slot_state <= slot_state[issue_slot*3 +: 3];
                    issue_task <= slot_task[issue_slot*ENTRY_BITS +: ENTRY_BITS];
                    issue_index <= slot_index[issue_slot*16 +: 16];
                    issue_write <= slot_write[issue_slot];
                    issue_state <= ISSUE_TASK;
                end

                ISSUE_TASK: begin
                    issue_address <= task_address[issue_task*32 +: 32];
                    issue_state <= issue_skip ? ISSUE_IDLE : ISSUE_ADDRESS;
                end

                ISSUE_ADDRESS: begin
                    issue_low <= {1'b0, issue_address[15:0]} + {1'b0, issue_index};
                    issue_high <= issue_address[31:16];
                    issue_state <= ISSUE_CARRY;
                end

                default: begin
                    for (p = 0; p < 2; p = p + 1) begin
                        if (issue_port == p[0]) begin
                            job_loaded[p] <= 1'b1;
                            job_live[p] <= slot_state[issue_slot*3 +: 3] == SLOT_QUEUED;
                            job_slot[p*4 +: 4] <= issue_slot[3:0];
                            job_task[p*ENTRY_BITS +: ENTRY_BITS] <= issue_task;
                            job_write[p] <= issue_write;
                            job_block[p*32 +: 32] <= {issue_high + {15'd0, issue_low[16]}, issue_low[15:0]};
                        end
                    end
                    issue_port <= ~issue_port;
                    issue_state <= ISSUE_IDLE;
                end
            endcase
        end
    end

    assign job_a_valid = job_offer[0];
    assign job_a_write = job_write[0];
    assign job_a_slot = job_slot[1:0];
    assign job_a_bank = job_slot[3:2];
    assign job_a_block = job_block[31:0];
    assign job_b_valid = job_offer[1];
    assign job_b_write = job_write[1];
    assign job_b_slot = job_slot[5:4];
    assign job_b_bank = job_slot[7:6];
    assign job_b_block = job_block[63:32];

    // jobs in flight, answered in order by each engine
    assign done_valid = {done_b_valid, done_a_valid};
    assign done_status = {done_b_status, done_a_status};

    always @(posedge clk or negedge rst_n) begin : jobs_in_flight
        integer p;
        integer k;
        if (!rst_n) begin
            flight_queue <= 32'd0;
            flight_head <= 4'd0;
            flight_tail <= 4'd0;
            flight_count <= 6'd0;
            answer_valid <= 2'd0;
            answer_slot <= 10'd0;
            answer_status <= 4'd0;
            result_valid <= 2'd0;
            result_slot <= 10'd0;
            result_status <= 4'd0;
            result_task <= {2*ENTRY_BITS{1'b0}};
            result_write <= 2'd0;
        end else begin
            answer_valid <= done_valid;
            result_valid <= answer_valid;
            for (p = 0; p < 2; p = p + 1) begin
                for (k = 0; k < 4; k = k + 1)
                    if (job_take[p] & flight_tail[p*2 +: 2] == k[1:0])
                        flight_queue[p*16 + k*4 +: 4] <= job_slot[p*4 +: 4];
                if (job_take[p])
                    flight_tail[p*2 +: 2] <= flight_tail[p*2 +: 2] + 2'd1;
                if (done_valid[p]) begin
                    flight_head[p*2 +: 2] <= flight_head[p*2 +: 2] + 2'd1;
                    answer_slot[p*5 +: 5] <= {p[0], flight_queue[p*16 + flight_head[p*2 +: 2]*4 +: 4]};
                    answer_status[p*2 +: 2] <= done_status[p*2 +: 2];
                end
                flight_count[p*3 +: 3] <= flight_count[p*3 +: 3] + {2'd0, job_take[p]} - {2'd0, done_valid[p]};
                if (answer_valid[p]) begin
                    result_slot[p*5 +: 5] <= answer_slot[p*5 +: 5];
                    result_status[p*2 +: 2] <= answer_status[p*2 +: 2];
                    result_task[p*ENTRY_BITS +: ENTRY_BITS] <= slot_task[answer_slot[p*5 +: 5]*ENTRY_BITS +: ENTRY_BITS];
                    result_write[p] <= slot_write[answer_slot[p*5 +: 5]];
                end
            end
        end
    end

    // data packets and responses to the transmit fifo
    assign buffer_word = fetch_buffer[buffer_head*32 +: 32];
    // the cycle after a link stop belongs to the flush of the responses that the stop dropped
    assign response_take = send_state == SEND_IDLE & response_valid & ~core_link_stop & ~link_stop_seen;
    assign response_ready = response_take;
    assign send_skip = send_state == SEND_TASK & send_slot_state == SLOT_CANCELLED;
    assign send_begin = send_state == SEND_TASK & send_slot_state == SLOT_READY & ~task_abort[send_task] & ~core_link_stop;
    assign transmit_valid = ~core_link_stop & ((send_state == SEND_RESPONSE) | (send_state == SEND_DATA & (send_word < 9'd2 | buffer_count != 3'd0)));
    assign send_take = transmit_valid & transmit_ready;
    assign send_consume = send_take & send_state == SEND_DATA & send_word >= 9'd2 & send_word[0];
    assign send_finish = send_take & send_state == SEND_DATA & send_word == 9'd257;
    assign fetch_issue = fetch_running & ~write_pending & fetch_credit != 3'd0 & ~core_link_stop;
    assign fetch_arrive = fetch_pipe[2];

    always @* begin
        case (send_state)
            SEND_RESPONSE: transmit_data = {~send_word[0], send_word[0], 1'b0, send_word[0] ? response_second : response_first};
            default: begin
                if (send_word == 9'd0)
                    transmit_data = {3'b101, 3'd0, send_last, 7'd0, send_tag};
                else if (send_word == 9'd1)
                    transmit_data = {3'b001, send_index};
                else
                    transmit_data = {1'b0, send_word == 9'd257, 1'b1, send_word[0] ? buffer_word[31:16] : buffer_word[15:0]};
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin : send_order
        integer k;
        if (!rst_n) begin
            send_queue <= 160'd0;
            send_head <= 5'd0;
            send_tail <= 5'd0;
            send_count <= 6'd0;
        end else begin
            for (k = 0; k < 32; k = k + 1)
                if (read_apply & send_tail == k[4:0])
                    send_queue[k*5 +: 5] <= grant_slot;
            if (read_apply)
                send_tail <= send_tail + 5'd1;
            if (send_begin | send_skip)
                send_head <= send_head + 5'd1;
            send_count <= send_count + {5'd0, read_apply} - {5'd0, send_begin | send_skip};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_state <= SEND_IDLE;
            send_slot <= 5'd0;
            send_task <= {ENTRY_BITS{1'b0}};
            send_slot_state <= SLOT_FREE;
            send_index <= 16'd0;
            send_tag <= 5'd0;
            send_task_count <= 16'd0;
            send_last <= 1'b0;
            send_word <= 9'd0;
            response_first <= 16'd0;
            response_second <= 16'd0;
        end else if (core_link_stop) begin
            send_state <= SEND_IDLE;
        end else begin
            case (send_state)
                SEND_IDLE: begin
                    send_word <= 9'd0;
                    send_slot <= send_queue[send_head*5 +: 5];
                    if (response_take) begin
                        response_first <= response_word0;
                        response_second <= response_word1;
                        send_state <= SEND_RESPONSE;
                    end else if (send_count != 6'd0) begin
                        send_state <= SEND_LOOKUP;
                    end
                end

                SEND_LOOKUP: begin
                    send_slot_state <= slot_state[send_slot*3 +: 3];
                    send_task <= slot_task[send_slot*ENTRY_BITS +: ENTRY_BITS];
                    send_state <= SEND_TASK;
                end

                SEND_TASK: begin
                    send_tag <= task_tag[send_task*5 +: 5];
                    send_index <= task_second[send_task*16 +: 16];
                    send_task_count <= task_count[send_task*16 +: 16];
                    send_state <= send_begin ? SEND_PREFILL : SEND_IDLE;
                end

                SEND_PREFILL: begin
                    send_last <= send_index + 16'd1 == send_task_count;
                    if (buffer_count >= 3'd2)
                        send_state <= SEND_DATA;
                end

                SEND_DATA: begin
                    if (send_take)
                        send_word <= send_word + 9'd1;
                    if (send_finish)
                        send_state <= SEND_IDLE;
                end

                default: begin
                    if (send_take) begin
                        send_word <= send_word + 9'd1;
                        if (send_word[0])
                            send_state <= SEND_IDLE;
                    end
                end
            endcase
        end
    end

    // task-ending responses in flight
    // a COMPLETE or an ERROR 4 or 5 leaves the tag free for the host only once it is on the lane,
    // so its tag is kept here, in the order of the transmit fifo, until link_tx reports its start.
    // what is still kept when a link stop ends was dropped, and the task is ended with ERROR 4
    synchronizer u_response_started_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (response_started),
        .q     (started_seen)
    );

    assign sent_tracked = response_word0[15:12] == RESPONSE_COMPLETE
        | (response_word0[15:12] == RESPONSE_ERROR & (response_word1 == 16'd4 | response_word1 == 16'd5));
    assign sent_push = response_take;
    // after a core reset the synchronizer may show a step that belongs to no entry
    assign sent_pop = (started_seen ^ started_last) & sent_count != 5'd0;
    assign stop_end = link_stop_seen & ~core_link_stop;

    always @(posedge clk or negedge rst_n) begin : sent_order
        integer k;
        integer t;
        if (!rst_n) begin
            started_last <= 1'b0;
            sent_tags <= 80'd0;
            sent_marks <= 16'd0;
            sent_head <= 4'd0;
            sent_tail <= 4'd0;
            sent_count <= 5'd0;
            ending_pending <= 32'd0;
            ending_failed <= 32'd0;
            owed <= 32'd0;
            owed_failed <= 32'd0;
        end else begin
            started_last <= started_seen;
            for (k = 0; k < 16; k = k + 1)
                if (sent_push & sent_tail == k[3:0]) begin
                    sent_tags[k*5 +: 5] <= response_word0[4:0];
                    sent_marks[k] <= sent_tracked;
                end
            if (stop_end) begin
                sent_head <= sent_tail;
                sent_count <= 5'd0;
                ending_pending <= 32'd0;
                ending_failed <= 32'd0;
                owed <= owed | ending_pending;
                owed_failed <= owed_failed | ending_failed;
            end else begin
                if (sent_push)
                    sent_tail <= sent_tail + 4'd1;
                if (sent_pop)
                    sent_head <= sent_head + 4'd1;
                sent_count <= sent_count + {4'd0, sent_push} - {4'd0, sent_pop};
                for (t = 0; t < 32; t = t + 1) begin
                    if (sent_pop & sent_marks[sent_head] & sent_tags[sent_head*5 +: 5] == t[4:0]) begin
                        ending_pending[t] <= 1'b0;
                        ending_failed[t] <= 1'b0;
                    end
                    if (sent_push & sent_tracked & response_word0[4:0] == t[4:0]) begin
                        ending_pending[t] <= 1'b1;
                        ending_failed[t] <= response_word1 == 16'd5;
                    end
                    if (owed_load & owed_tag == t[4:0]) begin
                        owed[t] <= 1'b0;
                        owed_failed[t] <= 1'b0;
                    end
                end
            end
        end
    end

    always @* begin : owed_pick
        integer t;
        owed_tag = 5'd0;
        for (t = 31; t >= 0; t = t - 1)
            if (owed[t])
                owed_tag = t[4:0];
    end

    // slot reads for the packet, four words ahead
    always @(posedge clk or negedge rst_n) begin : slot_reads
        integer k;
        if (!rst_n) begin
            fetch_word <= 7'd0;
            fetch_running <= 1'b0;
            fetch_credit <= 3'd4;
            fetch_pipe <= 3'd0;
            fetch_buffer <= 128'd0;
            buffer_head <= 2'd0;
            buffer_tail <= 2'd0;
            buffer_count <= 3'd0;
        end else if (core_link_stop) begin
            fetch_running <= 1'b0;
            fetch_credit <= 3'd4;
            fetch_pipe <= 3'd0;
            buffer_head <= 2'd0;
            buffer_tail <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            fetch_pipe <= {fetch_pipe[1:0], fetch_issue};
            if (send_begin) begin
                fetch_running <= 1'b1;
                fetch_word <= 7'd0;
            end else if (fetch_issue) begin
                fetch_word <= fetch_word + 7'd1;
                if (fetch_word == 7'd127)
                    fetch_running <= 1'b0;
            end
            for (k = 0; k < 4; k = k + 1)
                if (fetch_arrive & buffer_tail == k[1:0])
                    fetch_buffer[k*32 +: 32] <= link_read_data;
            if (fetch_arrive)
                buffer_tail <= buffer_tail + 2'd1;
            if (send_consume)
                buffer_head <= buffer_head + 2'd1;
            buffer_count <= buffer_count + {2'd0, fetch_arrive} - {2'd0, send_consume};
            fetch_credit <= fetch_credit - {2'd0, fetch_issue} + {2'd0, send_consume};
        end
    end

    // bank port a, payload writes first
    assign link_enable = write_pending | fetch_issue;
    assign link_write = write_pending;
    assign link_bank = write_pending ? write_bank : send_slot[4:2];
    assign link_address = write_pending ? write_address : {send_slot[1:0], fetch_word};
    assign link_write_data = write_word;

    // retire, one entry looked at a cycle
    always @* begin : busy_slots
        integer s;
        for (s = 0; s < 32; s = s + 1)
            busy_vector[s] = slot_task[s*ENTRY_BITS +: ENTRY_BITS] == retire_entry & (slot_state[s*3 +: 3] == SLOT_FILLING | slot_state[s*3 +: 3] == SLOT_FLASH | slot_state[s*3 +: 3] == SLOT_SENDING);
    end

    // the abort flag is taken in the same cycle as the busy slots, because no unit starts work on a slot of an aborting task
    // an aborting write task leaves the reserve need once its flag has settled, when its received count can no longer move
    assign account_now = check_valid & check_abort & check_settled & task_write[check_entry] & ~task_accounted[check_entry];
    assign check_complete = check_second == check_count;
    assign retire_now = check_valid & ~engine_response_valid & ((check_abort & check_settled & ~check_busy) | (~check_abort & check_complete));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_entry <= {ENTRY_BITS{1'b0}};
            check_valid <= 1'b0;
            check_abort <= 1'b0;
            check_settled <= 1'b0;
            task_abort_settled <= {DEPTH{1'b0}};
            check_entry <= {ENTRY_BITS{1'b0}};
            check_second <= 16'd0;
            check_count <= 16'd0;
            check_first <= 16'd0;
            check_busy <= 1'b0;
        end else begin
            retire_entry <= retire_entry == LAST_ENTRY ? {ENTRY_BITS{1'b0}} : retire_entry + 1'b1;
            check_valid <= task_valid[retire_entry];
            check_abort <= task_abort[retire_entry];
            check_settled <= task_abort_settled[retire_entry];
            task_abort_settled <= task_abort;
            check_entry <= retire_entry;
            check_second <= task_second[retire_entry*16 +: 16];
            check_count <= task_count[retire_entry*16 +: 16];
            check_first <= task_first[retire_entry*16 +: 16];
            check_busy <= |busy_vector | ((fill_apply | read_apply) & grant_entry == retire_entry)
                | (payload_state == PAYLOAD_ALLOCATE & fill_entry == retire_entry);
        end
    end

    // task responses and dropped packet errors
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_valid <= 1'b0;
            retire_tag <= 5'd0;
            engine_response_valid <= 1'b0;
            engine_response_code <= 4'd0;
            engine_response_tag <= 8'd0;
            engine_response_value <= 16'd0;
            drop_response <= 1'b0;
        end else begin
            retire_valid <= retire_now;
            drop_response <= 1'b0;
            if (engine_response_valid & engine_response_ready)
                engine_response_valid <= 1'b0;
            if (retire_now) begin
                retire_tag <= task_tag[check_entry*5 +: 5];
                engine_response_valid <= 1'b1;
                engine_response_tag <= {3'd0, task_tag[check_entry*5 +: 5]};
                if (task_abort[check_entry]) begin
                    engine_response_code <= RESPONSE_ERROR;
                    engine_response_value <= task_failed[check_entry] ? 16'd5 : 16'd4;
                end else begin
                    engine_response_code <= RESPONSE_COMPLETE;
                    engine_response_value <= 16'd0;
                end
            end else if (payload_state == PAYLOAD_RESPOND & ~engine_response_valid & ~drop_response & ~core_link_stop) begin
                drop_response <= 1'b1;
                engine_response_valid <= 1'b1;
                engine_response_code <= RESPONSE_ERROR;
                engine_response_tag <= {3'd0, packet_tag};
                engine_response_value <= {14'd0, drop_code};
            end else if (owed_load) begin
                engine_response_valid <= 1'b1;
                engine_response_code <= RESPONSE_ERROR;
                engine_response_tag <= {3'd0, owed_tag};
                engine_response_value <= owed_failed[owed_tag] ? 16'd5 : 16'd4;
            end else if (complete_held) begin
                engine_response_code <= RESPONSE_ERROR;
                engine_response_value <= 16'd4;
            end
        end
    end

    // a COMPLETE not yet handed on when the link stops is not sent, and its task ends with ERROR 4
    assign complete_held = core_link_stop & engine_response_valid & ~engine_response_ready & engine_response_code == RESPONSE_COMPLETE;

    always @* begin
        owed_load = ~retire_now & ~engine_response_valid & ~core_link_stop & ~link_stop_seen & owed != 32'd0
            & ~(payload_state == PAYLOAD_RESPOND & ~drop_response);
    end

    // slot events
    always @* begin : slot_events
        integer p;
        integer s;
        event_fill = 32'd0;
        event_read = 32'd0;
        event_commit = 32'd0;
        event_release = 32'd0;
        event_issue = 32'd0;
        event_port_pop = 32'd0;
        event_done_free = 32'd0;
        event_done_ready = 32'd0;
        event_cancel = 32'd0;
        event_send_start = 32'd0;
        event_send_pop = 32'd0;
        event_send_end = 32'd0;
        if (fill_apply & ~core_link_stop)
            event_fill[grant_slot] = 1'b1;
        if (read_apply)
            event_read[grant_slot] = 1'b1;
        if (end_commit)
            event_commit[fill_slot] = 1'b1;
        if (end_release)
            event_release[fill_slot] = 1'b1;
        if (core_link_stop & (payload_state == PAYLOAD_BODY | payload_state == PAYLOAD_END))
            event_release[fill_slot] = 1'b1;
        for (p = 0; p < 2; p = p + 1) begin
            if (job_take[p]) begin
                event_issue[{p[0], job_slot[p*4 +: 4]}] = 1'b1;
                event_port_pop[{p[0], job_slot[p*4 +: 4]}] = 1'b1;
            end
            if (job_cancel[p]) begin
                event_cancel[{p[0], job_slot[p*4 +: 4]}] = 1'b1;
                event_port_pop[{p[0], job_slot[p*4 +: 4]}] = 1'b1;
            end
            if (result_valid[p]) begin
                if (result_status[p*2 +: 2] != 2'd0)
                    event_cancel[result_slot[p*5 +: 5]] = 1'b1;
                else if (result_write[p])
                    event_done_free[result_slot[p*5 +: 5]] = 1'b1;
                else
                    event_done_ready[result_slot[p*5 +: 5]] = 1'b1;
            end
        end
        if (issue_skip)
            event_port_pop[issue_slot] = 1'b1;
        if (send_begin) begin
            event_send_start[send_slot] = 1'b1;
            event_send_pop[send_slot] = 1'b1;
        end
        if (send_skip)
            event_send_pop[send_slot] = 1'b1;
        if (send_finish)
            event_send_end[send_slot] = 1'b1;
        if (core_link_stop & (send_state == SEND_PREFILL | send_state == SEND_DATA))
            event_cancel[send_slot] = 1'b1;
        for (s = 0; s < 32; s = s + 1) begin
            if (retire_now & slot_task[s*ENTRY_BITS +: ENTRY_BITS] == check_entry & (slot_state[s*3 +: 3] == SLOT_QUEUED | slot_state[s*3 +: 3] == SLOT_READY))
                event_cancel[s] = 1'b1;
        end
    end

    // slot table
    always @(posedge clk or negedge rst_n) begin : slot_table
        integer s;
        if (!rst_n) begin
            slot_state <= 96'd0;
            slot_task <= {32*ENTRY_BITS{1'b0}};
            slot_index <= 512'd0;
            slot_write <= 32'd0;
            slot_in_port <= 32'd0;
            slot_in_send <= 32'd0;
        end else begin
            for (s = 0; s < 32; s = s + 1) begin
                if (event_fill[s]) begin
                    slot_state[s*3 +: 3] <= SLOT_FILLING;
                    slot_task[s*ENTRY_BITS +: ENTRY_BITS] <= grant_entry;
                    slot_index[s*16 +: 16] <= grant_index;
                    slot_write[s] <= 1'b1;
                end else if (event_read[s]) begin
                    slot_state[s*3 +: 3] <= SLOT_QUEUED;
                    slot_task[s*ENTRY_BITS +: ENTRY_BITS] <= grant_entry;
                    slot_index[s*16 +: 16] <= grant_index;
                    slot_write[s] <= 1'b0;
                end else if (event_commit[s]) begin
                    slot_state[s*3 +: 3] <= SLOT_QUEUED;
                end else if (event_release[s] | event_done_free[s] | event_send_end[s]) begin
                    slot_state[s*3 +: 3] <= SLOT_FREE;
                end else if (event_issue[s]) begin
                    slot_state[s*3 +: 3] <= SLOT_FLASH;
                end else if (event_done_ready[s]) begin
                    slot_state[s*3 +: 3] <= SLOT_READY;
                end else if (event_cancel[s]) begin
                    slot_state[s*3 +: 3] <= SLOT_CANCELLED;
                end else if (event_send_start[s]) begin
                    slot_state[s*3 +: 3] <= SLOT_SENDING;
                end else if (slot_state[s*3 +: 3] == SLOT_CANCELLED & ~slot_in_port[s] & ~slot_in_send[s]) begin
                    slot_state[s*3 +: 3] <= SLOT_FREE;
                end
                if (event_commit[s] | event_read[s])
                    slot_in_port[s] <= 1'b1;
                else if (event_port_pop[s])
                    slot_in_port[s] <= 1'b0;
                if (event_read[s])
                    slot_in_send[s] <= 1'b1;
                else if (event_send_pop[s])
                    slot_in_send[s] <= 1'b0;
            end
        end
    end

    // task table
    always @(posedge clk or negedge rst_n) begin : task_table
        integer e;
        if (!rst_n) begin
            task_valid <= {DEPTH{1'b0}};
            task_write <= {DEPTH{1'b0}};
            task_abort <= {DEPTH{1'b0}};
            task_failed <= {DEPTH{1'b0}};
            task_accounted <= {DEPTH{1'b0}};
            task_tag <= {5*DEPTH{1'b0}};
            task_address <= {32*DEPTH{1'b0}};
            task_count <= {16*DEPTH{1'b0}};
            task_first <= {16*DEPTH{1'b0}};
            task_second <= {16*DEPTH{1'b0}};
        end else begin
            for (e = 0; e < DEPTH; e = e + 1) begin
                if (dispatch_take & free_entry == e[ENTRY_BITS-1:0]) begin
                    task_valid[e] <= 1'b1;
                    task_write[e] <= dispatch_write;
                    task_abort[e] <= 1'b0;
                    task_failed[e] <= 1'b0;
                    task_accounted[e] <= 1'b0;
                    task_tag[e*5 +: 5] <= dispatch_tag;
                    task_address[e*32 +: 32] <= dispatch_address;
                    task_count[e*16 +: 16] <= dispatch_count;
                    task_first[e*16 +: 16] <= 16'd0;
                    task_second[e*16 +: 16] <= 16'd0;
                end else begin
                    if (retire_now & check_entry == e[ENTRY_BITS-1:0])
                        task_valid[e] <= 1'b0;
                    if (account_now & check_entry == e[ENTRY_BITS-1:0])
                        task_accounted[e] <= 1'b1;
                    if (first_bump & first_target == e[ENTRY_BITS-1:0])
                        task_first[e*16 +: 16] <= first_next;
                    if (second_step[e*2 +: 2] != 2'd0)
                        task_second[e*16 +: 16] <= task_second[e*16 +: 16] + {14'd0, second_step[e*2 +: 2]};
                    if (core_link_stop & task_valid[e])
                        task_abort[e] <= 1'b1;
                    if (result_valid[0] & result_status[1:0] != 2'd0 & result_task[ENTRY_BITS-1:0] == e[ENTRY_BITS-1:0]) begin
                        task_abort[e] <= 1'b1;
                        if (~task_abort[e] & result_status[1:0] == 2'd2)
                            task_failed[e] <= 1'b1;
                    end
                    if (result_valid[1] & result_status[3:2] != 2'd0 & result_task[2*ENTRY_BITS-1:ENTRY_BITS] == e[ENTRY_BITS-1:0]) begin
                        task_abort[e] <= 1'b1;
                        if (~task_abort[e] & result_status[3:2] == 2'd2)
                            task_failed[e] <= 1'b1;
                    end
                end
            end
        end
    end

    // counter steps
    // a block is received or allocated for a read on different cycles, so one incrementer serves both
    assign first_bump = end_commit | read_apply;
    assign first_target = end_commit ? fill_entry : grant_entry;
    assign first_next = end_commit ? first_after_fill : grant_first_next;

    // both entries hold still for several cycles before their step, so the sums are taken a cycle early
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_first <= 16'd0;
            first_after_fill <= 16'd0;
            first_after_prefetch <= 16'd0;
            fill_abort_seen <= 1'b0;
        end else begin
            fill_first <= task_first[fill_entry*16 +: 16];
            first_after_fill <= fill_first + 16'd1;
            first_after_prefetch <= prefetch_first + 16'd1;
            fill_abort_seen <= fill_abort;
        end
    end

    always @* begin : second_steps
        integer e;
        for (e = 0; e < DEPTH; e = e + 1)
            second_step[e*2 +: 2] = {1'b0, result_valid[0] & result_status[1:0] == 2'd0 & result_write[0] & result_task[ENTRY_BITS-1:0] == e[ENTRY_BITS-1:0]}
                + {1'b0, result_valid[1] & result_status[3:2] == 2'd0 & result_write[1] & result_task[2*ENTRY_BITS-1:ENTRY_BITS] == e[ENTRY_BITS-1:0]}
                + {1'b0, send_finish & send_task == e[ENTRY_BITS-1:0]};
    end

    // dropped and die failure events, one a cycle
    always @* begin : event_counts
        integer p;
        dropped_new = 3'd0;
        failure_new = 2'd0;
        for (p = 0; p < 2; p = p + 1) begin
            if (result_valid[p] & result_status[p*2 +: 2] == 2'd1)
                dropped_new = dropped_new + 3'd1;
            if (result_valid[p] & result_status[p*2 +: 2] == 2'd2)
                failure_new = failure_new + 2'd1;
        end
        if (retire_now & task_abort[check_entry] & ~task_failed[check_entry])
            dropped_new = dropped_new + 3'd1;
        if ((owed_load & ~owed_failed[owed_tag]) | complete_held)
            dropped_new = dropped_new + 3'd1;
        if (core_link_stop & ~link_stop_seen & (payload_state == PAYLOAD_BODY | payload_state == PAYLOAD_END))
            dropped_new = dropped_new + 3'd1;
        if (core_link_stop & ~link_stop_seen & (send_state == SEND_PREFILL | send_state == SEND_DATA))
            dropped_new = dropped_new + 3'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_stop_seen <= 1'b0;
            dropped_pending <= 4'd0;
            failure_pending <= 2'd0;
        end else begin
            link_stop_seen <= core_link_stop;
            dropped_pending <= dropped_pending + {1'b0, dropped_new} - {3'd0, dropped_pending != 4'd0};
            failure_pending <= failure_pending + failure_new - {1'b0, failure_pending != 2'd0};
        end
    end

    assign dropped_event = dropped_pending != 4'd0;
    assign die_failure_event = failure_pending != 2'd0;

endmodule
