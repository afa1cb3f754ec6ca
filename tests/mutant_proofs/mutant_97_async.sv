// Mutant 97 with the asynchronous reset kept asynchronous (clk2fflogic, mutant_97_async.sby): the
// original burst_engine (gold) and mutant 97 (gate) on the same inputs. Besides the outputs, every
// register of the two copies is asserted equal, spare_available aside, and spare_available may
// differ only while reserve_wanted and prefetch_candidate hold their reset values, which keep the
// allocation turn from reading it, and count_unheld > reserve_seen, which the next clock edge
// loads into both copies. This covers a reset pulse with no clock edge in it. Written from
// burst_engine_miter.sv by hand; the assertions make the invariant of a 1-step induction.
module burst_engine_async_miter #(
    parameter DEPTH = 8
) (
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

    // reset asserted in the first step of every trace, free afterwards
    first_step u_first_step (.rst_n(rst_n), .init());

    wire gold_dispatch_ready, gate_dispatch_ready;
    wire gold_retire_valid, gate_retire_valid;
    wire [4:0] gold_retire_tag, gate_retire_tag;
    wire gold_engine_response_valid, gate_engine_response_valid;
    wire [3:0] gold_engine_response_code, gate_engine_response_code;
    wire [7:0] gold_engine_response_tag, gate_engine_response_tag;
    wire [15:0] gold_engine_response_value, gate_engine_response_value;
    wire gold_response_ready, gate_response_ready;
    wire gold_payload_ready, gate_payload_ready;
    wire gold_transmit_valid, gate_transmit_valid;
    wire [18:0] gold_transmit_data, gate_transmit_data;
    wire [5:0] gold_reserve_gray, gate_reserve_gray;
    wire [5:0] gold_slots_free, gate_slots_free;
    wire [5:0] gold_slots_reserved, gate_slots_reserved;
    wire gold_dropped_event, gate_dropped_event;
    wire gold_die_failure_event, gate_die_failure_event;
    wire [2:0] gold_link_bank, gate_link_bank;
    wire gold_link_enable, gate_link_enable;
    wire gold_link_write, gate_link_write;
    wire [8:0] gold_link_address, gate_link_address;
    wire [31:0] gold_link_write_data, gate_link_write_data;
    wire gold_job_a_valid, gate_job_a_valid;
    wire gold_job_a_write, gate_job_a_write;
    wire [1:0] gold_job_a_slot, gate_job_a_slot;
    wire [1:0] gold_job_a_bank, gate_job_a_bank;
    wire [31:0] gold_job_a_block, gate_job_a_block;
    wire gold_job_b_valid, gate_job_b_valid;
    wire gold_job_b_write, gate_job_b_write;
    wire [1:0] gold_job_b_slot, gate_job_b_slot;
    wire [1:0] gold_job_b_bank, gate_job_b_bank;
    wire [31:0] gold_job_b_block, gate_job_b_block;

    burst_engine_gold #(.SCOREBOARD_DEPTH(DEPTH)) gold (
        .clk(clk),
        .rst_n(rst_n),
        .core_link_stop(core_link_stop),
        .core_flash_stop(core_flash_stop),
        .dispatch_valid(dispatch_valid),
        .dispatch_ready(gold_dispatch_ready),
        .dispatch_tag(dispatch_tag),
        .dispatch_write(dispatch_write),
        .dispatch_address(dispatch_address),
        .dispatch_count(dispatch_count),
        .retire_valid(gold_retire_valid),
        .retire_tag(gold_retire_tag),
        .engine_response_valid(gold_engine_response_valid),
        .engine_response_ready(engine_response_ready),
        .engine_response_code(gold_engine_response_code),
        .engine_response_tag(gold_engine_response_tag),
        .engine_response_value(gold_engine_response_value),
        .response_valid(response_valid),
        .response_ready(gold_response_ready),
        .response_word0(response_word0),
        .response_word1(response_word1),
        .response_started(response_started),
        .payload_valid(payload_valid),
        .payload_ready(gold_payload_ready),
        .payload_data(payload_data),
        .transmit_valid(gold_transmit_valid),
        .transmit_ready(transmit_ready),
        .transmit_data(gold_transmit_data),
        .reserve_gray(gold_reserve_gray),
        .slots_free(gold_slots_free),
        .slots_reserved(gold_slots_reserved),
        .dropped_event(gold_dropped_event),
        .die_failure_event(gold_die_failure_event),
        .link_bank(gold_link_bank),
        .link_enable(gold_link_enable),
        .link_write(gold_link_write),
        .link_address(gold_link_address),
        .link_write_data(gold_link_write_data),
        .link_read_data(link_read_data),
        .job_a_valid(gold_job_a_valid),
        .job_a_ready(job_a_ready),
        .job_a_write(gold_job_a_write),
        .job_a_slot(gold_job_a_slot),
        .job_a_bank(gold_job_a_bank),
        .job_a_block(gold_job_a_block),
        .done_a_valid(done_a_valid),
        .done_a_status(done_a_status),
        .job_b_valid(gold_job_b_valid),
        .job_b_ready(job_b_ready),
        .job_b_write(gold_job_b_write),
        .job_b_slot(gold_job_b_slot),
        .job_b_bank(gold_job_b_bank),
        .job_b_block(gold_job_b_block),
        .done_b_valid(done_b_valid),
        .done_b_status(done_b_status)
    );

    burst_engine #(.SCOREBOARD_DEPTH(DEPTH)) gate (
        .clk(clk),
        .rst_n(rst_n),
        .core_link_stop(core_link_stop),
        .core_flash_stop(core_flash_stop),
        .dispatch_valid(dispatch_valid),
        .dispatch_ready(gate_dispatch_ready),
        .dispatch_tag(dispatch_tag),
        .dispatch_write(dispatch_write),
        .dispatch_address(dispatch_address),
        .dispatch_count(dispatch_count),
        .retire_valid(gate_retire_valid),
        .retire_tag(gate_retire_tag),
        .engine_response_valid(gate_engine_response_valid),
        .engine_response_ready(engine_response_ready),
        .engine_response_code(gate_engine_response_code),
        .engine_response_tag(gate_engine_response_tag),
        .engine_response_value(gate_engine_response_value),
        .response_valid(response_valid),
        .response_ready(gate_response_ready),
        .response_word0(response_word0),
        .response_word1(response_word1),
        .response_started(response_started),
        .payload_valid(payload_valid),
        .payload_ready(gate_payload_ready),
        .payload_data(payload_data),
        .transmit_valid(gate_transmit_valid),
        .transmit_ready(transmit_ready),
        .transmit_data(gate_transmit_data),
        .reserve_gray(gate_reserve_gray),
        .slots_free(gate_slots_free),
        .slots_reserved(gate_slots_reserved),
        .dropped_event(gate_dropped_event),
        .die_failure_event(gate_die_failure_event),
        .link_bank(gate_link_bank),
        .link_enable(gate_link_enable),
        .link_write(gate_link_write),
        .link_address(gate_link_address),
        .link_write_data(gate_link_write_data),
        .link_read_data(link_read_data),
        .job_a_valid(gate_job_a_valid),
        .job_a_ready(job_a_ready),
        .job_a_write(gate_job_a_write),
        .job_a_slot(gate_job_a_slot),
        .job_a_bank(gate_job_a_bank),
        .job_a_block(gate_job_a_block),
        .done_a_valid(done_a_valid),
        .done_a_status(done_a_status),
        .job_b_valid(gate_job_b_valid),
        .job_b_ready(job_b_ready),
        .job_b_write(gate_job_b_write),
        .job_b_slot(gate_job_b_slot),
        .job_b_bank(gate_job_b_bank),
        .job_b_block(gate_job_b_block),
        .done_b_valid(done_b_valid),
        .done_b_status(done_b_status)
    );

    // the property: every output port of the module, in every step
    always @* begin
        assert (gold_dispatch_ready == gate_dispatch_ready);
        assert (gold_retire_valid == gate_retire_valid);
        assert (gold_retire_tag == gate_retire_tag);
        assert (gold_engine_response_valid == gate_engine_response_valid);
        assert (gold_engine_response_code == gate_engine_response_code);
        assert (gold_engine_response_tag == gate_engine_response_tag);
        assert (gold_engine_response_value == gate_engine_response_value);
        assert (gold_response_ready == gate_response_ready);
        assert (gold_payload_ready == gate_payload_ready);
        assert (gold_transmit_valid == gate_transmit_valid);
        assert (gold_transmit_data == gate_transmit_data);
        assert (gold_reserve_gray == gate_reserve_gray);
        assert (gold_slots_free == gate_slots_free);
        assert (gold_slots_reserved == gate_slots_reserved);
        assert (gold_dropped_event == gate_dropped_event);
        assert (gold_die_failure_event == gate_die_failure_event);
        assert (gold_link_bank == gate_link_bank);
        assert (gold_link_enable == gate_link_enable);
        assert (gold_link_write == gate_link_write);
        assert (gold_link_address == gate_link_address);
        assert (gold_link_write_data == gate_link_write_data);
        assert (gold_job_a_valid == gate_job_a_valid);
        assert (gold_job_a_write == gate_job_a_write);
        assert (gold_job_a_slot == gate_job_a_slot);
        assert (gold_job_a_bank == gate_job_a_bank);
        assert (gold_job_a_block == gate_job_a_block);
        assert (gold_job_b_valid == gate_job_b_valid);
        assert (gold_job_b_write == gate_job_b_write);
        assert (gold_job_b_slot == gate_job_b_slot);
        assert (gold_job_b_bank == gate_job_b_bank);
        assert (gold_job_b_block == gate_job_b_block);
    end

    // the registers of both copies are equal, except spare_available
    always @* begin
        assert (gold.answer_slot == gate.answer_slot);
        assert (gold.answer_status == gate.answer_status);
        assert (gold.answer_valid == gate.answer_valid);
        assert (gold.any_free == gate.any_free);
        assert (gold.buffer_count == gate.buffer_count);
        assert (gold.buffer_head == gate.buffer_head);
        assert (gold.buffer_tail == gate.buffer_tail);
        assert (gold.check_abort == gate.check_abort);
        assert (gold.check_busy == gate.check_busy);
        assert (gold.check_count == gate.check_count);
        assert (gold.check_entry == gate.check_entry);
        assert (gold.check_first == gate.check_first);
        assert (gold.check_second == gate.check_second);
        assert (gold.check_settled == gate.check_settled);
        assert (gold.check_valid == gate.check_valid);
        assert (gold.count_free_a == gate.count_free_a);
        assert (gold.count_free_b == gate.count_free_b);
        assert (gold.count_unheld == gate.count_unheld);
        assert (gold.dispatch_hold == gate.dispatch_hold);
        assert (gold.drop_code == gate.drop_code);
        assert (gold.drop_response == gate.drop_response);
        assert (gold.dropped_pending == gate.dropped_pending);
        assert (gold.end_good == gate.end_good);
        assert (gold.failure_pending == gate.failure_pending);
        assert (gold.fetch_arrive == gate.fetch_arrive);
        assert (gold.fetch_buffer == gate.fetch_buffer);
        assert (gold.fetch_credit == gate.fetch_credit);
        assert (gold.fetch_pipe == gate.fetch_pipe);
        assert (gold.fetch_running == gate.fetch_running);
        assert (gold.fetch_word == gate.fetch_word);
        assert (gold.fill_abort_seen == gate.fill_abort_seen);
        assert (gold.fill_apply == gate.fill_apply);
        assert (gold.fill_entry == gate.fill_entry);
        assert (gold.fill_first == gate.fill_first);
        assert (gold.fill_slot == gate.fill_slot);
        assert (gold.first_after_fill == gate.first_after_fill);
        assert (gold.first_after_prefetch == gate.first_after_prefetch);
        assert (gold.flight_count == gate.flight_count);
        assert (gold.flight_head == gate.flight_head);
        assert (gold.flight_queue == gate.flight_queue);
        assert (gold.flight_tail == gate.flight_tail);
        assert (gold.free_entry == gate.free_entry);
        assert (gold.free_entry_valid == gate.free_entry_valid);
        assert (gold.grant_entry == gate.grant_entry);
        assert (gold.grant_first_next == gate.grant_first_next);
        assert (gold.grant_index == gate.grant_index);
        assert (gold.grant_slot == gate.grant_slot);
        assert (gold.group_a_more == gate.group_a_more);
        assert (gold.group_b_more == gate.group_b_more);
        assert (gold.issue_address == gate.issue_address);
        assert (gold.issue_high == gate.issue_high);
        assert (gold.issue_index == gate.issue_index);
        assert (gold.issue_low == gate.issue_low);
        assert (gold.issue_port == gate.issue_port);
        assert (gold.issue_slot == gate.issue_slot);
        assert (gold.issue_slot_state == gate.issue_slot_state);
        assert (gold.issue_state == gate.issue_state);
        assert (gold.issue_task == gate.issue_task);
        assert (gold.issue_write == gate.issue_write);
        assert (gold.job_block == gate.job_block);
        assert (gold.job_live == gate.job_live);
        assert (gold.job_loaded == gate.job_loaded);
        assert (gold.job_slot == gate.job_slot);
        assert (gold.job_task == gate.job_task);
        assert (gold.job_write == gate.job_write);
        assert (gold.link_stop_seen == gate.link_stop_seen);
        assert (gold.low_half == gate.low_half);
        assert (gold.match_vector == gate.match_vector);
        assert (gold.need_add == gate.need_add);
        assert (gold.need_delta == gate.need_delta);
        assert (gold.need_large_delta == gate.need_large_delta);
        assert (gold.need_small == gate.need_small);
        assert (gold.need_small_delayed == gate.need_small_delayed);
        assert (gold.need_subtract == gate.need_subtract);
        assert (gold.packet_bad == gate.packet_bad);
        assert (gold.packet_index == gate.packet_index);
        assert (gold.packet_tag == gate.packet_tag);
        assert (gold.payload_state == gate.payload_state);
        assert (gold.port_count == gate.port_count);
        assert (gold.port_head == gate.port_head);
        assert (gold.port_queue == gate.port_queue);
        assert (gold.port_tail == gate.port_tail);
        assert (gold.prefetch_candidate == gate.prefetch_candidate);
        assert (gold.prefetch_count == gate.prefetch_count);
        assert (gold.prefetch_entry == gate.prefetch_entry);
        assert (gold.prefetch_first == gate.prefetch_first);
        assert (gold.prefetch_index == gate.prefetch_index);
        assert (gold.prefetch_open == gate.prefetch_open);
        assert (gold.read_apply == gate.read_apply);
        assert (gold.reserve_count == gate.reserve_count);
        assert (gold.reserve_need == gate.reserve_need);
        assert (gold.reserve_running == gate.reserve_running);
        assert (gold.reserve_seen == gate.reserve_seen);
        assert (gold.reserve_wanted == gate.reserve_wanted);
        assert (gold.response_first == gate.response_first);
        assert (gold.response_second == gate.response_second);
        assert (gold.result_slot == gate.result_slot);
        assert (gold.result_status == gate.result_status);
        assert (gold.result_task == gate.result_task);
        assert (gold.result_valid == gate.result_valid);
        assert (gold.result_write == gate.result_write);
        assert (gold.retire_entry == gate.retire_entry);
        assert (gold.send_count == gate.send_count);
        assert (gold.send_head == gate.send_head);
        assert (gold.send_index == gate.send_index);
        assert (gold.send_last == gate.send_last);
        assert (gold.send_queue == gate.send_queue);
        assert (gold.send_slot == gate.send_slot);
        assert (gold.send_slot_state == gate.send_slot_state);
        assert (gold.send_state == gate.send_state);
        assert (gold.send_tag == gate.send_tag);
        assert (gold.send_tail == gate.send_tail);
        assert (gold.send_task == gate.send_task);
        assert (gold.send_task_count == gate.send_task_count);
        assert (gold.send_word == gate.send_word);
        assert (gold.slot_in_port == gate.slot_in_port);
        assert (gold.slot_in_send == gate.slot_in_send);
        assert (gold.slot_index == gate.slot_index);
        assert (gold.slot_state == gate.slot_state);
        assert (gold.slot_task == gate.slot_task);
        assert (gold.slot_write == gate.slot_write);
        assert (gold.task_abort == gate.task_abort);
        assert (gold.task_abort_settled == gate.task_abort_settled);
        assert (gold.task_accounted == gate.task_accounted);
        assert (gold.task_address == gate.task_address);
        assert (gold.task_count == gate.task_count);
        assert (gold.task_failed == gate.task_failed);
        assert (gold.task_first == gate.task_first);
        assert (gold.task_second == gate.task_second);
        assert (gold.task_tag == gate.task_tag);
        assert (gold.task_valid == gate.task_valid);
        assert (gold.task_write == gate.task_write);
        assert (gold.tie_prefer_b == gate.tie_prefer_b);
        assert (gold.turn_count == gate.turn_count);
        assert (gold.word_count == gate.word_count);
        assert (gold.write_address == gate.write_address);
        assert (gold.write_bank == gate.write_bank);
        assert (gold.write_pending == gate.write_pending);
        assert (gold.write_word == gate.write_word);
    end

    // the mutated flop may differ only while the allocation turn cannot read it and its next
    // load gives both copies the same value: reset values of reserve_wanted and prefetch_candidate
    always @* begin
        assert (gold.spare_available == gate.spare_available
                || (!gold.reserve_wanted && !gold.prefetch_candidate && gold.count_unheld > gold.reserve_seen));
    end

endmodule
