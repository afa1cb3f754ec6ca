module clock_reset (
    input        core_clk_pad,
    input        rx_clk_pad,
    input        flash_clk_pad,
    input        rst_n_pad,
    input        test_mode,
    input        scan_enable,
    output [3:0] core_clk_group,
    output [3:0] link_clk_group,
    output [3:0] flash_clk_group,
    output       core_rst_n,
    output       link_rst_n,
    output       flash_rst_n,
    output       core_chip_rst_n,
    output       link_chip_rst_n,
    output       flash_chip_rst_n,
    output       link_stop,
    input        link_stop_done,
    output       core_link_stop,
    output       core_flash_stop,
    output [3:0] core_flash_fifo_stop,
    output       flash_stop,
    input  [2:0] link_fifo_stopped,
    input  [3:0] flash_fifo_stopped,
    input  [2:0] soft_reset_request,
    output reg   link_reset_done,
    output reg   flash_reset_done,
    output       tx_clk_out,
    output       fa_dqs_out,
    output       fb_dqs_out,
    output       test_mode_core,
    output       test_mode_link,
    output       test_mode_flash,
    output       scan_enable_out
);

    localparam IDLE      = 2'd0;
    localparam STOPPING  = 2'd1;
    localparam RESETTING = 2'd2;
    localparam RELEASING = 2'd3;

    wire       link_root;
    wire       flash_root;
    wire       operation;
    reg  [1:0] shift_phase;
    reg  [1:0] capture_step;
    wire [3:0] shift_select;
    wire [3:0] core_test_enable;
    wire [3:0] link_test_enable;
    wire [3:0] flash_test_enable;
    wire [3:0] core_group_enable;
    wire [3:0] link_group_enable;
    wire [3:0] flash_group_enable;
    wire       core_clock;
    wire       link_clock;
    wire       flash_clock;
    wire       core_reset_source;
    wire       link_reset_source;
    wire       flash_reset_source;
    wire       core_chip_sync;
    wire       core_reset_sync;
    wire       link_chip_sync;
    wire       link_reset_sync;
    wire       flash_chip_sync;
    wire       flash_reset_sync;
    wire       link_stop_seen;
    wire       flash_stop_seen;
    wire       link_running;
    wire       core_running;
    wire       flash_running;
    reg  [1:0] sequence_state;
    reg  [2:0] pending;
    reg  [2:0] active;
    reg  [3:0] hold_count;
    reg        link_crossing_stop;
    reg        flash_crossing_stop;
    reg  [3:0] flash_fifo_stop;
    reg  [2:0] link_fifo_flags;
    reg  [3:0] flash_fifo_flags;
    reg        link_soft_reset;
    reg        core_soft_reset;
    reg        flash_soft_reset;
    wire       start;
    wire       fifos_stopped;
    wire       stops_seen;
    wire       domains_running;

    // clock sources
    clock_mux link_mux (
        .clk0   (rx_clk_pad),
        .clk1   (core_clk_pad),
        .select (test_mode),
        .clk    (link_root)
    );

    clock_mux flash_mux (
        .clk0   (flash_clk_pad),
        .clk1   (core_clk_pad),
        .select (test_mode),
        .clk    (flash_root)
    );

    // shift phase and capture step
    // both sit on the ungated core root and stay out of the chains because they choose which groups the test clock reaches
    always @(posedge core_clk_pad or negedge core_chip_rst_n) begin
        if (!core_chip_rst_n) begin
            shift_phase <= 2'd0;
            capture_step <= 2'd0;
        end else begin
            if (scan_enable)
                shift_phase <= shift_phase + 2'd1;
            else
                shift_phase <= 2'd0;

            if (scan_enable)
                capture_step <= 2'd0;
            else if (capture_step != 2'd3)
                capture_step <= capture_step + 2'd1;
        end
    end

    // group enables
    assign operation = ~test_mode;
    assign shift_select[0] = scan_enable & (shift_phase == 2'd0);
    assign shift_select[1] = scan_enable & (shift_phase == 2'd1);
    assign shift_select[2] = scan_enable & (shift_phase == 2'd2);
    assign shift_select[3] = scan_enable & (shift_phase == 2'd3);
    assign core_test_enable = {4{test_mode}} & (shift_select | {4{~scan_enable & (capture_step == 2'd0)}});
    assign link_test_enable = {4{test_mode}} & (shift_select | {4{~scan_enable & (capture_step == 2'd1)}});
    assign flash_test_enable = {4{test_mode}} & (shift_select | {4{~scan_enable & (capture_step == 2'd2)}});

    // the test selection also drives the gate enable, so timing sees the test clock through the latch and not only through the test pin
    assign core_group_enable = {4{operation}} | core_test_enable;
    assign link_group_enable = {4{operation}} | link_test_enable;
    assign flash_group_enable = {4{operation}} | flash_test_enable;

    // core group gates
    clock_gate core_gate_g0 (
        .clk         (core_clk_pad),
        .enable      (core_group_enable[0]),
        .test_enable (core_test_enable[0]),
        .gated_clk   (core_clk_group[0])
    );

    clock_gate core_gate_g1 (
        .clk         (core_clk_pad),
        .enable      (core_group_enable[1]),
        .test_enable (core_test_enable[1]),
        .gated_clk   (core_clk_group[1])
    );

    clock_gate core_gate_g2 (
        .clk         (core_clk_pad),
        .enable      (core_group_enable[2]),
        .test_enable (core_test_enable[2]),
        .gated_clk   (core_clk_group[2])
    );

    clock_gate core_gate_g3 (
        .clk         (core_clk_pad),
        .enable      (core_group_enable[3]),
        .test_enable (core_test_enable[3]),
        .gated_clk   (core_clk_group[3])
    );

    // link group gates
    clock_gate link_gate_g0 (
        .clk         (link_root),
        .enable      (link_group_enable[0]),
        .test_enable (link_test_enable[0]),
        .gated_clk   (link_clk_group[0])
    );

    clock_gate link_gate_g1 (
        .clk         (link_root),
        .enable      (link_group_enable[1]),
        .test_enable (link_test_enable[1]),
        .gated_clk   (link_clk_group[1])
    );

    clock_gate link_gate_g2 (
        .clk         (link_root),
        .enable      (link_group_enable[2]),
        .test_enable (link_test_enable[2]),
        .gated_clk   (link_clk_group[2])
    );

    clock_gate link_gate_g3 (
        .clk         (link_root),
        .enable      (link_group_enable[3]),
        .test_enable (link_test_enable[3]),
        .gated_clk   (link_clk_group[3])
    );

    // flash group gates
    clock_gate flash_gate_g0 (
        .clk         (flash_root),
        .enable      (flash_group_enable[0]),
        .test_enable (flash_test_enable[0]),
        .gated_clk   (flash_clk_group[0])
    );

    clock_gate flash_gate_g1 (
        .clk         (flash_root),
        .enable      (flash_group_enable[1]),
        .test_enable (flash_test_enable[1]),
        .gated_clk   (flash_clk_group[1])
    );

    clock_gate flash_gate_g2 (
        .clk         (flash_root),
        .enable      (flash_group_enable[2]),
        .test_enable (flash_test_enable[2]),
        .gated_clk   (flash_clk_group[2])
    );

    clock_gate flash_gate_g3 (
        .clk         (flash_root),
        .enable      (flash_group_enable[3]),
        .test_enable (flash_test_enable[3]),
        .gated_clk   (flash_clk_group[3])
    );

    // forwarded clocks
    clock_gate tx_clk_gate (
        .clk         (link_root),
        .enable      (operation),
        .test_enable (1'b0),
        .gated_clk   (tx_clk_out)
    );

    clock_gate fa_dqs_gate (
        .clk         (flash_root),
        .enable      (operation),
        .test_enable (1'b0),
        .gated_clk   (fa_dqs_out)
    );

    clock_gate fb_dqs_gate (
        .clk         (flash_root),
        .enable      (operation),
        .test_enable (1'b0),
        .gated_clk   (fb_dqs_out)
    );

    assign core_clock = core_clk_group[1];
    assign link_clock = link_clk_group[0];
    assign flash_clock = flash_clk_group[0];

    // reset synchronizers
    // soft resets are masked in test mode because the sequencer shifts with the chains and would clear these synchronizers
    assign core_reset_source = rst_n_pad & ~(core_soft_reset & operation);
    assign link_reset_source = rst_n_pad & ~(link_soft_reset & operation);
    assign flash_reset_source = rst_n_pad & ~(flash_soft_reset & operation);

    // the chip resets ignore soft resets to keep the stops and the sequencer running through them
    synchronizer u_core_chip_sync (
        .clk   (core_clock),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (core_chip_sync)
    );

    synchronizer u_core_reset_sync (
        .clk   (core_clock),
        .rst_n (core_reset_source),
        .d     (1'b1),
        .q     (core_reset_sync)
    );

    synchronizer u_link_chip_sync (
        .clk   (link_clock),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (link_chip_sync)
    );

    synchronizer u_link_reset_sync (
        .clk   (link_clock),
        .rst_n (link_reset_source),
        .d     (1'b1),
        .q     (link_reset_sync)
    );

    synchronizer u_flash_chip_sync (
        .clk   (flash_clock),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (flash_chip_sync)
    );

    synchronizer u_flash_reset_sync (
        .clk   (flash_clock),
        .rst_n (flash_reset_source),
        .d     (1'b1),
        .q     (flash_reset_sync)
    );

    // test mode bypass
    assign core_chip_rst_n = test_mode ? rst_n_pad : core_chip_sync;
    assign core_rst_n = test_mode ? rst_n_pad : core_reset_sync;
    assign link_chip_rst_n = test_mode ? rst_n_pad : link_chip_sync;
    assign link_rst_n = test_mode ? rst_n_pad : link_reset_sync;
    assign flash_chip_rst_n = test_mode ? rst_n_pad : flash_chip_sync;
    assign flash_rst_n = test_mode ? rst_n_pad : flash_reset_sync;

    // stops
    assign core_link_stop = link_crossing_stop;
    assign core_flash_stop = flash_crossing_stop;

    synchronizer u_link_stop_sync (
        .clk   (link_clock),
        .rst_n (link_chip_rst_n),
        .d     (link_crossing_stop),
        .q     (link_stop)
    );

    synchronizer u_flash_stop_sync (
        .clk   (flash_clock),
        .rst_n (flash_chip_rst_n),
        .d     (flash_crossing_stop),
        .q     (flash_stop)
    );

    // the link returns its stop once the lane is between packets
    synchronizer u_link_stop_return (
        .clk   (core_clock),
        .rst_n (core_chip_rst_n),
        .d     (link_stop_done),
        .q     (link_stop_seen)
    );

    synchronizer u_flash_stop_return (
        .clk   (core_clock),
        .rst_n (core_chip_rst_n),
        .d     (flash_stop),
        .q     (flash_stop_seen)
    );

    // domain reset state
    synchronizer #(.WIDTH(3)) u_running_sync (
        .clk   (core_clock),
        .rst_n (core_chip_rst_n),
        .d     ({flash_rst_n, core_rst_n, link_rst_n}),
        .q     ({flash_running, core_running, link_running})
    );

    // far stop flags of the FIFOs
    // the flash FIFOs stand by the pads, so their flags are registered here before they reach
    // the flash stop copies by the same FIFOs
    always @(posedge core_clock or negedge core_chip_rst_n) begin
        if (!core_chip_rst_n) begin
            link_fifo_flags <= 3'd0;
            flash_fifo_flags <= 4'd0;
        end else begin
            link_fifo_flags <= link_fifo_stopped;
            flash_fifo_flags <= flash_fifo_stopped;
        end
    end

    // soft reset sequencer
    // a FIFO's far side raises its stop flag only once both sides are at zero, and the flags
    // stay up through the reset. the reset and the drop of the stops therefore wait for every
    // flag, and a new sequence for every flag to fall
    assign start = (sequence_state == IDLE) & (pending != 3'd0) & ~link_stop_seen & ~flash_stop_seen
        & (link_fifo_flags == 3'd0) & (flash_fifo_flags == 4'd0);
    assign fifos_stopped = (~link_crossing_stop | (&link_fifo_flags)) & (~flash_crossing_stop | (&flash_fifo_flags));
    assign stops_seen = (~link_crossing_stop | link_stop_seen) & (~flash_crossing_stop | flash_stop_seen) & fifos_stopped;
    assign domains_running = (~active[0] | link_running) & (~active[1] | core_running) & (~active[2] | flash_running);

    always @(posedge core_clock or negedge core_chip_rst_n) begin
        if (!core_chip_rst_n) begin
            sequence_state <= IDLE;
            pending <= 3'd0;
            active <= 3'd0;
            hold_count <= 4'd0;
            link_crossing_stop <= 1'b0;
            flash_crossing_stop <= 1'b0;
            link_soft_reset <= 1'b0;
            core_soft_reset <= 1'b0;
            flash_soft_reset <= 1'b0;
            link_reset_done <= 1'b0;
            flash_reset_done <= 1'b0;
        end else begin
            link_reset_done <= 1'b0;
            flash_reset_done <= 1'b0;

            if (start)
                pending <= soft_reset_request;
            else
                pending <= pending | soft_reset_request;

            case (sequence_state)
                IDLE: begin
                    if (start) begin
                        active <= pending;
                        link_crossing_stop <= pending[0] | pending[1];
                        flash_crossing_stop <= pending[1] | pending[2];
                        sequence_state <= STOPPING;
                    end
                end

                STOPPING: begin
                    if (stops_seen) begin
                        link_soft_reset <= active[0];
                        core_soft_reset <= active[1];
                        flash_soft_reset <= active[2];
                        hold_count <= 4'd0;
                        sequence_state <= RESETTING;
                    end
                end

                RESETTING: begin
                    hold_count <= hold_count + 4'd1;
                    if (hold_count == 4'd15) begin
                        link_soft_reset <= 1'b0;
                        core_soft_reset <= 1'b0;
                        flash_soft_reset <= 1'b0;
                        sequence_state <= RELEASING;
                    end
                end

                default: begin
                    if (domains_running & fifos_stopped) begin
                        link_crossing_stop <= 1'b0;
                        flash_crossing_stop <= 1'b0;
                        link_reset_done <= active[0];
                        flash_reset_done <= active[2];
                        active <= 3'd0;
                        sequence_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // copies of flash_crossing_stop for the core side of the four flash FIFOs: flash A out, flash A
    // in, flash B out and flash B in, in bit order. each FIFO reads its stop in the cycle that it
    // gates a write or a read, and the FIFOs stand by the flash pads, up to 3 mm from this
    // sequencer, so a copy placed by its FIFO puts that distance on its own input, which has the
    // whole cycle. a copy sets and clears in the same cycles as flash_crossing_stop (start is only
    // true in IDLE, and RELEASING is the default branch above). keep holds each copy as a flop of
    // its own, which synthesis would otherwise merge with flash_crossing_stop
    assign core_flash_fifo_stop = flash_fifo_stop;

    (* keep *)
    always @(posedge core_clock or negedge core_chip_rst_n) begin
        if (!core_chip_rst_n)
            flash_fifo_stop <= 4'd0;
        else if (start)
            flash_fifo_stop <= {4{pending[1] | pending[2]}};
        else if ((sequence_state == RELEASING) & domains_running & fifos_stopped)
            flash_fifo_stop <= 4'd0;
    end

    // test pins for the units
    assign test_mode_core = test_mode;
    assign test_mode_link = test_mode;
    assign test_mode_flash = test_mode;
    assign scan_enable_out = scan_enable;

endmodule
