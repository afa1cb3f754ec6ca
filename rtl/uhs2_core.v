module uhs2_core #(
    parameter SCOREBOARD_DEPTH = 8
) (
    input         core_clk_pad,
    input         rx_clk_pad,
    input         flash_clk_pad,
    input         rst_n_pad,
    input         test_mode,
    input         scan_enable,
    input  [15:0] rx_data_pad,
    input         rx_ctl_pad,
    output [15:0] tx_data_pad,
    output        tx_ctl_pad,
    output        tx_clk_out,
    output        fa_ce_n,
    output        fa_cle,
    output        fa_ale,
    output        fa_we_n,
    output        fa_re_n,
    output        fa_wp_n,
    input         fa_rb_n_pad,
    output [7:0]  fa_dq_out,
    output [7:0]  fa_dq_output_enable,
    input  [7:0]  fa_dq_in,
    output        fa_dqs_out,
    output        fa_dqs_output_enable,
    input         fa_strobe_in,
    output        fb_ce_n,
    output        fb_cle,
    output        fb_ale,
    output        fb_we_n,
    output        fb_re_n,
    output        fb_wp_n,
    input         fb_rb_n_pad,
    output [7:0]  fb_dq_out,
    output [7:0]  fb_dq_output_enable,
    input  [7:0]  fb_dq_in,
    output        fb_dqs_out,
    output        fb_dqs_output_enable,
    input         fb_strobe_in
);

    // clocks, resets and stops
    wire [3:0]  core_clk_group;
    wire [3:0]  link_clk_group;
    wire [3:0]  flash_clk_group;
    wire        core_rst_n;
    wire        link_rst_n;
    wire        link_chip_rst_n;
    wire        flash_rst_n;
    wire        core_chip_rst_n;
    wire        flash_chip_rst_n;
    wire [2:0]  link_fifo_stopped;
    wire [3:0]  flash_fifo_stopped;
    wire        link_stop;
    wire        link_stop_done;
    wire        core_link_stop;
    wire        core_flash_stop;
    wire [3:0]  core_flash_fifo_stop;
    wire        flash_stop;
    wire [2:0]  soft_reset_request;
    wire        link_reset_done;
    wire        flash_reset_done;
    wire        test_mode_link;
    wire        test_mode_flash;
    wire        scan_enable_out;

    // link cluster
    wire        rx_request_valid;
    wire        rx_request_ready;
    wire [65:0] rx_request_data;
    wire        rx_payload_valid;
    wire        rx_payload_ready;
    wire [17:0] rx_payload_data;
    wire        flow_request;
    wire        packet_accepted;
    wire        remote_ack;
    wire        remote_nak;
    wire [2:0]  remote_sequence;
    wire        reply_valid;
    wire        reply_nak;
    wire [2:0]  reply_sequence;
    wire        tx_transmit_valid;
    wire        tx_transmit_ready;
    wire [18:0] tx_transmit_data;
    wire [4:0]  tx_transmit_count;
    wire        grant_pending;
    wire [7:0]  grant_limit;
    wire        reserve_available;
    wire        grant_sent;
    wire        window_open;
    wire [2:0]  send_sequence;
    wire        replay_pending;
    wire [15:0] replay_word;
    wire        replay_last;
    wire        replay_start;
    wire        replay_advance;
    wire        replay_cut;
    wire        response_started;
    wire        record_valid;
    wire        record_first;
    wire        record_last;
    wire [15:0] record_word;
    wire [5:0]  reserve_gray;

    // core side of the link crossings
    wire        request_valid;
    wire        request_ready;
    wire [65:0] request_data;
    wire        payload_valid;
    wire        payload_ready;
    wire [17:0] payload_data;
    wire        transmit_valid;
    wire        transmit_ready;
    wire [18:0] transmit_data;

    // registers and tasks
    wire        command_valid;
    wire        command_ready;
    wire [4:0]  command_tag;
    wire        command_write;
    wire [31:0] command_address;
    wire [15:0] command_count;
    wire        writes_enabled;
    wire        writes_held;
    wire        port_a_writes_enabled;
    wire        port_b_writes_enabled;
    wire        queue_response_valid;
    wire        queue_response_ready;
    wire [3:0]  queue_response_code;
    wire [7:0]  queue_response_tag;
    wire [15:0] queue_response_value;
    wire        dispatch_response_valid;
    wire        dispatch_response_ready;
    wire [3:0]  dispatch_response_code;
    wire [7:0]  dispatch_response_tag;
    wire [15:0] dispatch_response_value;
    wire        engine_response_valid;
    wire        engine_response_ready;
    wire [3:0]  engine_response_code;
    wire [7:0]  engine_response_tag;
    wire [15:0] engine_response_value;
    wire        response_valid;
    wire        response_ready;
    wire [15:0] response_word0;
    wire [15:0] response_word1;
    wire [5:0]  tasks_held;
    wire [5:0]  tasks_dispatched;
    wire [5:0]  slots_free;
    wire [5:0]  slots_reserved;
    wire        dropped_event;
    wire        die_failure_event;
    wire [5:0]  queued_count;
    wire        task_appended;
    wire        context_request_valid;
    wire        context_request_ready;
    wire [4:0]  context_request_position;
    wire        context_range_valid;
    wire        context_count_valid;
    wire [4:0]  context_tag;
    wire [31:0] context_start;
    wire [31:0] context_end;
    wire        context_write;
    wire [15:0] context_count;
    wire        dequeue_valid;
    wire [4:0]  dequeue_position;
    wire        check_valid;
    wire [31:0] check_start;
    wire [31:0] check_end;
    wire        overlap_valid;
    wire        overlap;
    wire        insert_valid;
    wire [4:0]  insert_tag;
    wire [31:0] insert_start;
    wire [31:0] insert_end;
    wire        release_valid;
    wire [4:0]  release_tag;
    wire        release_hit;
    wire        retire_valid;
    wire [4:0]  retire_tag;
    wire        dispatch_valid;
    wire        dispatch_ready;
    wire [4:0]  dispatch_tag;
    wire        dispatch_write;
    wire [31:0] dispatch_address;
    wire [15:0] dispatch_count;

    // banks
    wire [2:0]  link_bank;
    wire        link_enable;
    wire        link_write;
    wire [8:0]  link_address;
    wire [31:0] link_write_data;
    wire [31:0] link_read_data;
    wire [1:0]  flash_a_bank;
    wire        flash_a_enable;
    wire        flash_a_write;
    wire [8:0]  flash_a_address;
    wire [31:0] flash_a_write_data;
    wire [31:0] flash_a_read_data;
    wire [1:0]  flash_b_bank;
    wire        flash_b_enable;
    wire        flash_b_write;
    wire [8:0]  flash_b_address;
    wire [31:0] flash_b_write_data;
    wire [31:0] flash_b_read_data;

    // flash jobs
    wire        job_a_valid;
    wire        job_a_ready;
    wire        job_a_write;
    wire [1:0]  job_a_slot;
    wire [1:0]  job_a_bank;
    wire [31:0] job_a_block;
    wire        done_a_valid;
    wire [1:0]  done_a_status;
    wire        job_b_valid;
    wire        job_b_ready;
    wire        job_b_write;
    wire [1:0]  job_b_slot;
    wire [1:0]  job_b_bank;
    wire [31:0] job_b_block;
    wire        done_b_valid;
    wire [1:0]  done_b_status;

    // flash crossings
    wire        engine_a_out_valid;
    wire        engine_a_out_ready;
    wire [17:0] engine_a_out_data;
    wire        engine_a_in_valid;
    wire        engine_a_in_ready;
    wire [16:0] engine_a_in_data;
    wire        engine_b_out_valid;
    wire        engine_b_out_ready;
    wire [17:0] engine_b_out_data;
    wire        engine_b_in_valid;
    wire        engine_b_in_ready;
    wire [16:0] engine_b_in_data;
    wire        phy_a_out_valid;
    wire        phy_a_out_ready;
    wire [17:0] phy_a_out_data;
    wire        phy_a_in_valid;
    wire        phy_a_in_ready;
    wire [16:0] phy_a_in_data;
    wire        phy_b_out_valid;
    wire        phy_b_out_ready;
    wire [17:0] phy_b_out_data;
    wire        phy_b_in_valid;
    wire        phy_b_in_ready;
    wire [16:0] phy_b_in_data;

    clock_reset u_clock_reset (
        .core_clk_pad       (core_clk_pad),
        .rx_clk_pad         (rx_clk_pad),
        .flash_clk_pad      (flash_clk_pad),
        .rst_n_pad          (rst_n_pad),
        .test_mode          (test_mode),
        .scan_enable        (scan_enable),
        .core_clk_group     (core_clk_group),
        .link_clk_group     (link_clk_group),
        .flash_clk_group    (flash_clk_group),
        .core_rst_n         (core_rst_n),
        .link_rst_n         (link_rst_n),
        .link_chip_rst_n    (link_chip_rst_n),
        .flash_rst_n        (flash_rst_n),
        .core_chip_rst_n    (core_chip_rst_n),
        .flash_chip_rst_n   (flash_chip_rst_n),
        .link_stop          (link_stop),
        .link_stop_done     (link_stop_done),
        .core_link_stop     (core_link_stop),
        .core_flash_stop    (core_flash_stop),
        .core_flash_fifo_stop (core_flash_fifo_stop),
        .flash_stop         (flash_stop),
        .link_fifo_stopped  (link_fifo_stopped),
        .flash_fifo_stopped (flash_fifo_stopped),
        .soft_reset_request (soft_reset_request),
        .link_reset_done    (link_reset_done),
        .flash_reset_done   (flash_reset_done),
        .tx_clk_out         (tx_clk_out),
        .fa_dqs_out         (fa_dqs_out),
        .fb_dqs_out         (fb_dqs_out),
        .test_mode_core     (),
        .test_mode_link     (test_mode_link),
        .test_mode_flash    (test_mode_flash),
        .scan_enable_out    (scan_enable_out)
    );

    // link domain
    link_rx u_link_rx (
        .clk             (link_clk_group[0]),
        .rst_n           (link_rst_n),
        .stop            (link_stop),
        .rx_data_pad     (rx_data_pad),
        .rx_ctl_pad      (rx_ctl_pad),
        .reserve_available (reserve_available),
        .request_valid   (rx_request_valid),
        .request_ready   (rx_request_ready),
        .request_data    (rx_request_data),
        .payload_valid   (rx_payload_valid),
        .payload_ready   (rx_payload_ready),
        .payload_data    (rx_payload_data),
        .flow_request    (flow_request),
        .packet_accepted (packet_accepted),
        .remote_ack      (remote_ack),
        .remote_nak      (remote_nak),
        .remote_sequence (remote_sequence),
        .reply_valid     (reply_valid),
        .reply_nak       (reply_nak),
        .reply_sequence  (reply_sequence)
    );

    link_tx u_link_tx (
        .clk            (link_clk_group[1]),
        .rst_n          (link_rst_n),
        .chip_rst_n     (link_chip_rst_n),
        .stop           (link_stop),
        .stop_done      (link_stop_done),
        .response_started (response_started),
        .test_mode      (test_mode_link),
        .tx_data_pad    (tx_data_pad),
        .tx_ctl_pad     (tx_ctl_pad),
        .transmit_valid (tx_transmit_valid),
        .transmit_ready (tx_transmit_ready),
        .transmit_data  (tx_transmit_data),
        .transmit_count (tx_transmit_count),
        .grant_pending  (grant_pending),
        .grant_limit    (grant_limit),
        .grant_sent     (grant_sent),
        .reply_valid    (reply_valid),
        .reply_nak      (reply_nak),
        .reply_sequence (reply_sequence),
        .window_open    (window_open),
        .send_sequence  (send_sequence),
        .replay_pending (replay_pending),
        .replay_word    (replay_word),
        .replay_last    (replay_last),
        .replay_start   (replay_start),
        .replay_advance (replay_advance),
        .replay_cut     (replay_cut),
        .record_valid   (record_valid),
        .record_first   (record_first),
        .record_last    (record_last),
        .record_word    (record_word)
    );

    link_replay u_link_replay (
        .clk             (link_clk_group[1]),
        .rst_n           (link_rst_n),
        .scan_enable     (scan_enable_out),
        .remote_ack      (remote_ack),
        .remote_nak      (remote_nak),
        .remote_sequence (remote_sequence),
        .window_open     (window_open),
        .send_sequence   (send_sequence),
        .replay_pending  (replay_pending),
        .replay_word     (replay_word),
        .replay_last     (replay_last),
        .replay_start    (replay_start),
        .replay_advance  (replay_advance),
        .replay_cut      (replay_cut),
        .record_valid    (record_valid),
        .record_first    (record_first),
        .record_last     (record_last),
        .record_word     (record_word)
    );

    link_flow u_link_flow (
        .clk             (link_clk_group[0]),
        .rst_n           (link_rst_n),
        .stop            (link_stop),
        .reserve_gray    (reserve_gray),
        .flow_request    (flow_request),
        .packet_accepted (packet_accepted),
        .grant_sent      (grant_sent),
        .grant_pending   (grant_pending),
        .grant_limit     (grant_limit),
        .reserve_available (reserve_available)
    );

    // link and core crossings
    cdc_fifo #(.WIDTH(66), .DEPTH_LOG2(2), .STOP_LEADER("read")) u_fifo_request (
        .write_clk   (link_clk_group[2]),
        .write_rst_n (link_rst_n),
        .write_chip_rst_n (link_chip_rst_n),
        .write_clear (link_stop),
        .write_valid (rx_request_valid),
        .write_data  (rx_request_data),
        .read_stopped_seen (),
        .write_ready (rx_request_ready),
        .read_clk    (core_clk_group[2]),
        .read_rst_n  (core_rst_n),
        .read_chip_rst_n  (core_chip_rst_n),
        .read_clear  (core_link_stop),
        .read_valid  (request_valid),
        .read_data   (request_data),
        .read_ready  (request_ready),
        .write_stopped_seen (link_fifo_stopped[0]),
        .read_count  ()
    );

    cdc_fifo #(.WIDTH(18), .DEPTH_LOG2(4), .STOP_LEADER("read")) u_fifo_payload (
        .write_clk   (link_clk_group[3]),
        .write_rst_n (link_rst_n),
        .write_chip_rst_n (link_chip_rst_n),
        .write_clear (link_stop),
        .write_valid (rx_payload_valid),
        .write_data  (rx_payload_data),
        .read_stopped_seen (),
        .write_ready (rx_payload_ready),
        .read_clk    (core_clk_group[1]),
        .read_rst_n  (core_rst_n),
        .read_chip_rst_n  (core_chip_rst_n),
        .read_clear  (core_link_stop),
        .read_valid  (payload_valid),
        .read_data   (payload_data),
        .read_ready  (payload_ready),
        .write_stopped_seen (link_fifo_stopped[1]),
        .read_count  ()
    );

    cdc_fifo #(.WIDTH(19), .DEPTH_LOG2(4)) u_fifo_transmit (
        .write_clk   (core_clk_group[2]),
        .write_rst_n (core_rst_n),
        .write_chip_rst_n (core_chip_rst_n),
        .write_clear (core_link_stop),
        .write_valid (transmit_valid),
        .write_data  (transmit_data),
        .read_stopped_seen (link_fifo_stopped[2]),
        .write_ready (transmit_ready),
        .read_clk    (link_clk_group[0]),
        .read_rst_n  (link_rst_n),
        .read_chip_rst_n  (link_chip_rst_n),
        .read_clear  (link_stop),
        .read_valid  (tx_transmit_valid),
        .read_data   (tx_transmit_data),
        .read_ready  (tx_transmit_ready),
        .write_stopped_seen (),
        .read_count  (tx_transmit_count)
    );

    // core domain
    reg_access u_reg_access (
        .clk                     (core_clk_group[2]),
        .rst_n                   (core_rst_n),
        .core_link_stop          (core_link_stop),
        .request_valid           (request_valid),
        .request_ready           (request_ready),
        .request_data            (request_data),
        .command_valid           (command_valid),
        .command_ready           (command_ready),
        .command_tag             (command_tag),
        .command_write           (command_write),
        .command_address         (command_address),
        .command_count           (command_count),
        .writes_enabled          (writes_enabled),
        .queue_response_valid    (queue_response_valid),
        .queue_response_ready    (queue_response_ready),
        .queue_response_code     (queue_response_code),
        .queue_response_tag      (queue_response_tag),
        .queue_response_value    (queue_response_value),
        .dispatch_response_valid (dispatch_response_valid),
        .dispatch_response_ready (dispatch_response_ready),
        .dispatch_response_code  (dispatch_response_code),
        .dispatch_response_tag   (dispatch_response_tag),
        .dispatch_response_value (dispatch_response_value),
        .engine_response_valid   (engine_response_valid),
        .engine_response_ready   (engine_response_ready),
        .engine_response_code    (engine_response_code),
        .engine_response_tag     (engine_response_tag),
        .engine_response_value   (engine_response_value),
        .response_valid          (response_valid),
        .response_ready          (response_ready),
        .response_word0          (response_word0),
        .response_word1          (response_word1),
        .tasks_held              (tasks_held),
        .tasks_dispatched        (tasks_dispatched),
        .slots_free              (slots_free),
        .slots_reserved          (slots_reserved),
        .dropped_event           (dropped_event),
        .die_failure_event       (die_failure_event),
        .link_reset_done         (link_reset_done),
        .flash_reset_done        (flash_reset_done),
        .soft_reset_request      (soft_reset_request)
    );

    task_queue u_task_queue (
        .clk                      (core_clk_group[1]),
        .rst_n                    (core_rst_n),
        .scan_enable              (scan_enable_out),
        .command_valid            (command_valid),
        .command_ready            (command_ready),
        .command_tag              (command_tag),
        .command_write            (command_write),
        .command_address          (command_address),
        .command_count            (command_count),
        .writes_enabled           (writes_enabled),
        .queue_response_valid     (queue_response_valid),
        .queue_response_ready     (queue_response_ready),
        .queue_response_code      (queue_response_code),
        .queue_response_tag       (queue_response_tag),
        .queue_response_value     (queue_response_value),
        .queued_count             (queued_count),
        .task_appended            (task_appended),
        .context_request_valid    (context_request_valid),
        .context_request_ready    (context_request_ready),
        .context_request_position (context_request_position),
        .context_range_valid      (context_range_valid),
        .context_count_valid      (context_count_valid),
        .context_tag              (context_tag),
        .context_start            (context_start),
        .context_end              (context_end),
        .context_write            (context_write),
        .context_count            (context_count),
        .dequeue_valid            (dequeue_valid),
        .dequeue_position         (dequeue_position),
        .retire_valid             (retire_valid),
        .retire_tag               (retire_tag),
        .tasks_held               (tasks_held),
        .writes_held              (writes_held)
    );

    task_scoreboard #(.SCOREBOARD_DEPTH(SCOREBOARD_DEPTH)) u_task_scoreboard (
        .clk           (core_clk_group[2]),
        .rst_n         (core_rst_n),
        .check_valid   (check_valid),
        .check_start   (check_start),
        .check_end     (check_end),
        .overlap_valid (overlap_valid),
        .overlap       (overlap),
        .insert_valid  (insert_valid),
        .insert_tag    (insert_tag),
        .insert_start  (insert_start),
        .insert_end    (insert_end),
        .release_valid (release_valid),
        .release_tag   (release_tag),
        .release_hit   (release_hit)
    );

    task_dispatch #(.SCOREBOARD_DEPTH(SCOREBOARD_DEPTH)) u_task_dispatch (
        .clk                      (core_clk_group[3]),
        .rst_n                    (core_rst_n),
        .core_link_stop           (core_link_stop),
        .queued_count             (queued_count),
        .task_appended            (task_appended),
        .context_request_valid    (context_request_valid),
        .context_request_ready    (context_request_ready),
        .context_request_position (context_request_position),
        .context_range_valid      (context_range_valid),
        .context_count_valid      (context_count_valid),
        .context_tag              (context_tag),
        .context_start            (context_start),
        .context_end              (context_end),
        .context_write            (context_write),
        .context_count            (context_count),
        .dequeue_valid            (dequeue_valid),
        .dequeue_position         (dequeue_position),
        .check_valid              (check_valid),
        .check_start              (check_start),
        .check_end                (check_end),
        .overlap_valid            (overlap_valid),
        .overlap                  (overlap),
        .insert_valid             (insert_valid),
        .insert_tag               (insert_tag),
        .insert_start             (insert_start),
        .insert_end               (insert_end),
        .release_valid            (release_valid),
        .release_tag              (release_tag),
        .release_hit              (release_hit),
        .retire_valid             (retire_valid),
        .retire_tag               (retire_tag),
        .dispatch_valid           (dispatch_valid),
        .dispatch_ready           (dispatch_ready),
        .dispatch_tag             (dispatch_tag),
        .dispatch_write           (dispatch_write),
        .dispatch_address         (dispatch_address),
        .dispatch_count           (dispatch_count),
        .dispatch_response_valid  (dispatch_response_valid),
        .dispatch_response_ready  (dispatch_response_ready),
        .dispatch_response_code   (dispatch_response_code),
        .dispatch_response_tag    (dispatch_response_tag),
        .dispatch_response_value  (dispatch_response_value),
        .tasks_dispatched         (tasks_dispatched)
    );

    burst_engine #(.SCOREBOARD_DEPTH(SCOREBOARD_DEPTH)) u_burst_engine (
        .clk                   (core_clk_group[0]),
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
        .engine_response_ready (engine_response_ready),
        .engine_response_code  (engine_response_code),
        .engine_response_tag   (engine_response_tag),
        .engine_response_value (engine_response_value),
        .response_valid        (response_valid),
        .response_ready        (response_ready),
        .response_word0        (response_word0),
        .response_word1        (response_word1),
        .response_started      (response_started),
        .payload_valid         (payload_valid),
        .payload_ready         (payload_ready),
        .payload_data          (payload_data),
        .transmit_valid        (transmit_valid),
        .transmit_ready        (transmit_ready),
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
        .link_read_data        (link_read_data),
        .job_a_valid           (job_a_valid),
        .job_a_ready           (job_a_ready),
        .job_a_write           (job_a_write),
        .job_a_slot            (job_a_slot),
        .job_a_bank            (job_a_bank),
        .job_a_block           (job_a_block),
        .done_a_valid          (done_a_valid),
        .done_a_status         (done_a_status),
        .job_b_valid           (job_b_valid),
        .job_b_ready           (job_b_ready),
        .job_b_write           (job_b_write),
        .job_b_slot            (job_b_slot),
        .job_b_bank            (job_b_bank),
        .job_b_block           (job_b_block),
        .done_b_valid          (done_b_valid),
        .done_b_status         (done_b_status)
    );

    buffer_banks u_buffer_banks (
        .clk                (core_clk_group[1]),
        .rst_n              (core_rst_n),
        .scan_enable        (scan_enable_out),
        .link_bank          (link_bank),
        .link_enable        (link_enable),
        .link_write         (link_write),
        .link_address       (link_address),
        .link_write_data    (link_write_data),
        .link_read_data     (link_read_data),
        .flash_a_bank       (flash_a_bank),
        .flash_a_enable     (flash_a_enable),
        .flash_a_write      (flash_a_write),
        .flash_a_address    (flash_a_address),
        .flash_a_write_data (flash_a_write_data),
        .flash_a_read_data  (flash_a_read_data),
        .flash_b_bank       (flash_b_bank),
        .flash_b_enable     (flash_b_enable),
        .flash_b_write      (flash_b_write),
        .flash_b_address    (flash_b_address),
        .flash_b_write_data (flash_b_write_data),
        .flash_b_read_data  (flash_b_read_data)
    );

    flash_engine u_flash_engine_a (
        .clk               (core_clk_group[3]),
        .rst_n             (core_rst_n),
        .stop              (core_flash_stop),
        .writes_enabled    (writes_enabled),
        .writes_held       (writes_held),
        .port_writes_enabled (port_a_writes_enabled),
        .job_valid         (job_a_valid),
        .job_ready         (job_a_ready),
        .job_write         (job_a_write),
        .job_slot          (job_a_slot),
        .job_bank          (job_a_bank),
        .job_block         (job_a_block),
        .done_valid        (done_a_valid),
        .done_status       (done_a_status),
        .buffer_bank       (flash_a_bank),
        .buffer_enable     (flash_a_enable),
        .buffer_write      (flash_a_write),
        .buffer_address    (flash_a_address),
        .buffer_write_data (flash_a_write_data),
        .buffer_read_data  (flash_a_read_data),
        .flash_out_valid   (engine_a_out_valid),
        .flash_out_ready   (engine_a_out_ready),
        .flash_out_data    (engine_a_out_data),
        .flash_in_valid    (engine_a_in_valid),
        .flash_in_ready    (engine_a_in_ready),
        .flash_in_data     (engine_a_in_data)
    );

    flash_engine u_flash_engine_b (
        .clk               (core_clk_group[3]),
        .rst_n             (core_rst_n),
        .stop              (core_flash_stop),
        .writes_enabled    (writes_enabled),
        .writes_held       (writes_held),
        .port_writes_enabled (port_b_writes_enabled),
        .job_valid         (job_b_valid),
        .job_ready         (job_b_ready),
        .job_write         (job_b_write),
        .job_slot          (job_b_slot),
        .job_bank          (job_b_bank),
        .job_block         (job_b_block),
        .done_valid        (done_b_valid),
        .done_status       (done_b_status),
        .buffer_bank       (flash_b_bank),
        .buffer_enable     (flash_b_enable),
        .buffer_write      (flash_b_write),
        .buffer_address    (flash_b_address),
        .buffer_write_data (flash_b_write_data),
        .buffer_read_data  (flash_b_read_data),
        .flash_out_valid   (engine_b_out_valid),
        .flash_out_ready   (engine_b_out_ready),
        .flash_out_data    (engine_b_out_data),
        .flash_in_valid    (engine_b_in_valid),
        .flash_in_ready    (engine_b_in_ready),
        .flash_in_data     (engine_b_in_data)
    );

    // core and flash crossings
    cdc_fifo #(.WIDTH(18), .DEPTH_LOG2(4)) u_fifo_flash_a_out (
        .write_clk   (core_clk_group[3]),
        .write_rst_n (core_rst_n),
        .write_chip_rst_n (core_chip_rst_n),
        .write_clear (core_flash_fifo_stop[0]),
        .write_valid (engine_a_out_valid),
        .write_data  (engine_a_out_data),
        .read_stopped_seen (flash_fifo_stopped[0]),
        .write_ready (engine_a_out_ready),
        .read_clk    (flash_clk_group[0]),
        .read_rst_n  (flash_rst_n),
        .read_chip_rst_n  (flash_chip_rst_n),
        .read_clear  (flash_stop),
        .read_valid  (phy_a_out_valid),
        .read_data   (phy_a_out_data),
        .read_ready  (phy_a_out_ready),
        .write_stopped_seen (),
        .read_count  ()
    );

    cdc_fifo #(.WIDTH(17), .DEPTH_LOG2(4), .STOP_LEADER("read")) u_fifo_flash_a_in (
        .write_clk   (flash_clk_group[2]),
        .write_rst_n (flash_rst_n),
        .write_chip_rst_n (flash_chip_rst_n),
        .write_clear (flash_stop),
        .write_valid (phy_a_in_valid),
        .write_data  (phy_a_in_data),
        .read_stopped_seen (),
        .write_ready (phy_a_in_ready),
        .read_clk    (core_clk_group[3]),
        .read_rst_n  (core_rst_n),
        .read_chip_rst_n  (core_chip_rst_n),
        .read_clear  (core_flash_fifo_stop[1]),
        .read_valid  (engine_a_in_valid),
        .read_data   (engine_a_in_data),
        .read_ready  (engine_a_in_ready),
        .write_stopped_seen (flash_fifo_stopped[1]),
        .read_count  ()
    );

    cdc_fifo #(.WIDTH(18), .DEPTH_LOG2(4)) u_fifo_flash_b_out (
        .write_clk   (core_clk_group[3]),
        .write_rst_n (core_rst_n),
        .write_chip_rst_n (core_chip_rst_n),
        .write_clear (core_flash_fifo_stop[2]),
        .write_valid (engine_b_out_valid),
        .write_data  (engine_b_out_data),
        .read_stopped_seen (flash_fifo_stopped[2]),
        .write_ready (engine_b_out_ready),
        .read_clk    (flash_clk_group[1]),
        .read_rst_n  (flash_rst_n),
        .read_chip_rst_n  (flash_chip_rst_n),
        .read_clear  (flash_stop),
        .read_valid  (phy_b_out_valid),
        .read_data   (phy_b_out_data),
        .read_ready  (phy_b_out_ready),
        .write_stopped_seen (),
        .read_count  ()
    );

    cdc_fifo #(.WIDTH(17), .DEPTH_LOG2(4), .STOP_LEADER("read")) u_fifo_flash_b_in (
        .write_clk   (flash_clk_group[3]),
        .write_rst_n (flash_rst_n),
        .write_chip_rst_n (flash_chip_rst_n),
        .write_clear (flash_stop),
        .write_valid (phy_b_in_valid),
        .write_data  (phy_b_in_data),
        .read_stopped_seen (),
        .write_ready (phy_b_in_ready),
        .read_clk    (core_clk_group[3]),
        .read_rst_n  (core_rst_n),
        .read_chip_rst_n  (core_chip_rst_n),
        .read_clear  (core_flash_fifo_stop[3]),
        .read_valid  (engine_b_in_valid),
        .read_data   (engine_b_in_data),
        .read_ready  (engine_b_in_ready),
        .write_stopped_seen (flash_fifo_stopped[3]),
        .read_count  ()
    );

    // flash domain
    // scan_out stays tied low until the flow stitches the chain ends to it
    flash_phy u_flash_phy_a (
        .clk               (flash_clk_group[0]),
        .rst_n             (flash_rst_n),
        .chip_rst_n        (flash_chip_rst_n),
        .stop              (flash_stop),
        .test_mode         (test_mode_flash),
        .writes_enabled    (port_a_writes_enabled),
        .out_valid         (phy_a_out_valid),
        .out_ready         (phy_a_out_ready),
        .out_data          (phy_a_out_data),
        .in_valid          (phy_a_in_valid),
        .in_ready          (phy_a_in_ready),
        .in_data           (phy_a_in_data),
        .dq_out            (fa_dq_out),
        .dq_output_enable  (fa_dq_output_enable),
        .dq_in             (fa_dq_in),
        .ce_n              (fa_ce_n),
        .cle               (fa_cle),
        .ale               (fa_ale),
        .we_n              (fa_we_n),
        .re_n              (fa_re_n),
        .wp_n              (fa_wp_n),
        .rb_n_pad          (fa_rb_n_pad),
        .strobe_in         (fa_strobe_in),
        .dqs_output_enable (fa_dqs_output_enable),
        .scan_in           (),
        .scan_out          (4'd0)
    );

    flash_phy u_flash_phy_b (
        .clk               (flash_clk_group[1]),
        .rst_n             (flash_rst_n),
        .chip_rst_n        (flash_chip_rst_n),
        .stop              (flash_stop),
        .test_mode         (test_mode_flash),
        .writes_enabled    (port_b_writes_enabled),
        .out_valid         (phy_b_out_valid),
        .out_ready         (phy_b_out_ready),
        .out_data          (phy_b_out_data),
        .in_valid          (phy_b_in_valid),
        .in_ready          (phy_b_in_ready),
        .in_data           (phy_b_in_data),
        .dq_out            (fb_dq_out),
        .dq_output_enable  (fb_dq_output_enable),
        .dq_in             (fb_dq_in),
        .ce_n              (fb_ce_n),
        .cle               (fb_cle),
        .ale               (fb_ale),
        .we_n              (fb_we_n),
        .re_n              (fb_re_n),
        .wp_n              (fb_wp_n),
        .rb_n_pad          (fb_rb_n_pad),
        .strobe_in         (fb_strobe_in),
        .dqs_output_enable (fb_dqs_output_enable),
        .scan_in           (),
        .scan_out          (4'd0)
    );

endmodule
