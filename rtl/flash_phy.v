module flash_phy (
    input         clk,
    input         rst_n,
    input         chip_rst_n,
    input         stop,
    input         test_mode,
    input         writes_enabled,
    input         out_valid,
    output        out_ready,
    input  [17:0] out_data,
    output reg    in_valid,
    input         in_ready,
    output reg [16:0] in_data,
    output [7:0]  dq_out,
    output [7:0]  dq_output_enable,
    input  [7:0]  dq_in,
    output        ce_n,
    output        cle,
    output        ale,
    output        we_n,
    output        re_n,
    output        wp_n,
    input         rb_n_pad,
    input         strobe_in,
    output        dqs_output_enable,
    output [3:0]  scan_in,
    input  [3:0]  scan_out
);

    localparam STATE_FETCH = 2'd0;
    localparam STATE_WAIT  = 2'd1;
    localparam STATE_READ  = 2'd2;
    localparam STATE_SKIP  = 2'd3;

    localparam OP_COMMAND = 2'd0;
    localparam OP_ADDRESS = 2'd1;
    localparam OP_WRITE   = 2'd2;
    localparam OP_CONTROL = 2'd3;

    localparam CONTROL_END  = 2'd0;
    localparam CONTROL_READ = 2'd1;
    localparam CONTROL_WAIT = 2'd2;

    localparam WAIT_PROGRAM = 2;

    reg  [1:0]  state;
    reg  [7:0]  read_remaining;
    reg  [15:0] wait_cycles;
    reg  [3:0]  command_age;
    reg         wait_program;

    reg         cycle_ce_n;
    reg         cycle_cle;
    reg         cycle_ale;
    reg         cycle_we_n;
    reg         cycle_re_n;
    reg         cycle_drive;
    reg  [7:0]  cycle_rise_byte;
    reg  [7:0]  cycle_fall_byte;

    reg         ce_n_launch;
    reg         cle_launch;
    reg         ale_launch;
    reg         we_n_launch;
    reg         re_n_launch;
    reg         wp_n_launch;
    reg         stopped;
    reg         drive_falling;
    reg  [7:0]  dq_falling;
    reg  [7:0]  dq_rising;

    reg  [7:0]  capture_first;
    reg  [7:0]  capture_second;
    reg  [7:0]  retimed_first;
    reg  [7:0]  retimed_second;
    reg  [2:0]  read_pipe;

    wire        ready_seen;
    wire        writes_seen;
    wire        capture_rise_clock;
    wire        capture_fall_clock;
    wire        port_clock_inverted;
    wire        fetch;
    wire [1:0]  op;
    wire        command_settled;
    wire        wait_done;
    wire        wait_expired;

    // ready and write protect
    synchronizer u_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rb_n_pad),
        .q     (ready_seen)
    );

    synchronizer u_writes_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (writes_enabled),
        .q     (writes_seen)
    );

    // operation sequencer
    assign op = out_data[17:16];
    assign fetch = (state == STATE_FETCH | state == STATE_SKIP) & ~stop;
    assign out_ready = fetch;

    // the synchronized ready is two edges old, so nine cycles after a command it shows the pin at least six cycles after
    // a wait ahead of a program also waits for wp_n, which the launch register took from writes_seen half a cycle before
    assign command_settled = command_age >= 4'd9;
    assign wait_done = state == STATE_WAIT & command_settled & ready_seen & (writes_seen | ~wait_program) & read_pipe == 3'd0 & cycle_re_n & in_ready;
    assign wait_expired = state == STATE_WAIT & wait_cycles == 16'hffff & read_pipe == 3'd0 & cycle_re_n & in_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_FETCH;
            read_remaining <= 8'd0;
            wait_cycles <= 16'd0;
            command_age <= 4'd0;
            wait_program <= 1'b0;
            cycle_ce_n <= 1'b1;
            cycle_cle <= 1'b0;
            cycle_ale <= 1'b0;
            cycle_we_n <= 1'b1;
            cycle_re_n <= 1'b1;
            cycle_drive <= 1'b0;
            cycle_rise_byte <= 8'd0;
            cycle_fall_byte <= 8'd0;
            in_valid <= 1'b0;
            in_data <= 17'd0;
        end else begin
            cycle_ce_n <= 1'b1;
            cycle_cle <= 1'b0;
            cycle_ale <= 1'b0;
            cycle_we_n <= 1'b1;
            cycle_re_n <= 1'b1;
            cycle_drive <= 1'b0;
            in_valid <= read_pipe[2];
            in_data <= {1'b0, retimed_second, retimed_first};
            if (command_age != 4'd15)
                command_age <= command_age + 4'd1;

            if (stop) begin
                state <= STATE_FETCH;
                read_remaining <= 8'd0;
                wait_cycles <= 16'd0;
                in_valid <= 1'b0;
            end else begin
                case (state)
                    STATE_FETCH: begin
                        if (out_valid) begin
                            case (op)
                                OP_COMMAND: begin
                                    cycle_ce_n <= 1'b0;
                                    cycle_cle <= 1'b1;
                                    cycle_we_n <= 1'b0;
                                    cycle_drive <= 1'b1;
                                    cycle_rise_byte <= out_data[7:0];
                                    cycle_fall_byte <= out_data[7:0];
                                    command_age <= 4'd0;
                                end
                                OP_ADDRESS: begin
                                    cycle_ce_n <= 1'b0;
                                    cycle_ale <= 1'b1;
                                    cycle_we_n <= 1'b0;
                                    cycle_drive <= 1'b1;
                                    cycle_rise_byte <= out_data[7:0];
                                    cycle_fall_byte <= out_data[7:0];
                                end
                                OP_WRITE: begin
                                    cycle_ce_n <= 1'b0;
                                    cycle_we_n <= 1'b0;
                                    cycle_drive <= 1'b1;
                                    cycle_rise_byte <= out_data[7:0];
                                    cycle_fall_byte <= out_data[15:8];
                                end
                                default: begin
                                    if (out_data[1:0] == CONTROL_READ) begin
                                        state <= STATE_READ;
                                        read_remaining <= 8'd255;
                                        cycle_ce_n <= 1'b0;
                                        cycle_re_n <= 1'b0;
                                    end else if (out_data[1:0] == CONTROL_WAIT) begin
                                        state <= STATE_WAIT;
                                        wait_cycles <= 16'd0;
                                        wait_program <= out_data[WAIT_PROGRAM];
                                    end
                                end
                            endcase
                        end
                    end

                    STATE_READ: begin
                        cycle_ce_n <= 1'b0;
                        cycle_re_n <= 1'b0;
                        read_remaining <= read_remaining - 8'd1;
                        if (read_remaining == 8'd1)
                            state <= STATE_FETCH;
                    end

                    STATE_WAIT: begin
                        wait_cycles <= wait_cycles + 16'd1;
                        if (wait_done) begin
                            state <= STATE_FETCH;
                            in_valid <= 1'b1;
                            in_data <= 17'h10000;
                        end else if (wait_expired) begin
                            state <= STATE_SKIP;
                            in_valid <= 1'b1;
                            in_data <= 17'h10001;
                        end
                    end

                    default: begin
                        if (out_valid & op == OP_CONTROL & out_data[1:0] == CONTROL_END)
                            state <= STATE_FETCH;
                    end
                endcase
            end
        end
    end

    // stop as the cycle registers took it, so that wp_n falls with the first idle cycle of a
    // stop and stays low until the first cycle after it
    always @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n)
            stopped <= 1'b0;
        else
            stopped <= stop;
    end

    // launch registers
    // controls and the byte for a rising edge leave on the falling edge before it
    // the controls are reset by rst_n alone and follow the cycle registers, which the stop has
    // held idle for a cycle before a flash reset asserts, so the pins change only at falling
    // edges through the reset. stopped holds wp_n low across the reset's clear of writes_seen
    always @(negedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            ce_n_launch <= 1'b1;
            cle_launch <= 1'b0;
            ale_launch <= 1'b0;
            we_n_launch <= 1'b1;
            re_n_launch <= 1'b1;
            wp_n_launch <= 1'b0;
            drive_falling <= 1'b0;
        end else begin
            ce_n_launch <= cycle_ce_n;
            cle_launch <= cycle_cle;
            ale_launch <= cycle_ale;
            we_n_launch <= cycle_we_n;
            re_n_launch <= cycle_re_n;
            wp_n_launch <= writes_seen & ~stopped;
            drive_falling <= cycle_drive;
        end
    end

    // dq is released before a flash reset asserts, so its bytes keep the domain's reset
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n)
            dq_falling <= 8'd0;
        else
            dq_falling <= cycle_rise_byte ^ dq_rising;
    end

    // the byte for a falling edge leaves on the rising edge before it
    // dq is released on the falling edge that launches an idle cycle, so the die never samples it driven by the card
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dq_rising <= 8'd0;
        else
            dq_rising <= cycle_fall_byte ^ dq_falling;
    end

    // test holds after the launch registers
    assign ce_n = ce_n_launch | test_mode;
    assign cle = cle_launch & ~test_mode;
    assign ale = ale_launch & ~test_mode;
    assign we_n = we_n_launch | test_mode;
    assign re_n = re_n_launch | test_mode;
    assign wp_n = wp_n_launch & ~test_mode;
    assign dq_out = test_mode ? {scan_out, 4'd0} : dq_falling ^ dq_rising;
    assign dq_output_enable = test_mode ? 8'hf0 : {8{drive_falling}};
    assign dqs_output_enable = 1'b1;
    assign scan_in = dq_in[3:0];

    // read capture on the returned strobe, a mux for each edge
    // the read window's delay goes on the strobe ahead of the rising mux, so the test clock never
    // passes it. in test mode the falling mux takes the port clock inverted, so both capture
    // registers shift on the rising edge like the flops around them
    assign port_clock_inverted = ~clk;

    clock_mux u_capture_fall_mux (
        .clk0   (strobe_in),
        .clk1   (port_clock_inverted),
        .select (test_mode),
        .clk    (capture_fall_clock)
    );

    clock_mux u_capture_rise_mux (
        .clk0   (strobe_in),
        .clk1   (clk),
        .select (test_mode),
        .clk    (capture_rise_clock)
    );

    // the capture registers have no reset, because nothing reads them outside a read cycle and a
    // reset released on flash_clk would need a removal check against the returned strobe
    always @(negedge capture_fall_clock)
        capture_first <= dq_in;

    always @(posedge capture_rise_clock)
        capture_second <= dq_in;

    // retiming into the port clock
    // the first byte moves on the rising edge and the second on the falling edge, each half a period after its capture edge less the round trip
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retimed_first <= 8'd0;
            read_pipe <= 3'd0;
        end else begin
            retimed_first <= capture_first;
            read_pipe <= stop ? 3'd0 : {read_pipe[1:0], ~cycle_re_n};
        end
    end

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n)
            retimed_second <= 8'd0;
        else
            retimed_second <= capture_second;
    end

endmodule
