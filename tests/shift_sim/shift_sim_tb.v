`timescale 1ns/1ps

module shift_sim_tb;

    localparam real TO_RISE = 3.5;
    localparam real HIGH = 6.25;
    localparam real AFTER_FALL = 2.75;
    localparam real PERIOD = TO_RISE + HIGH + AFTER_FALL;
    localparam real LATEST_CHANGE = 10.0;
    localparam integer IDLE_CLOCKS = 5;
    localparam integer EXTRA_CAPTURE_CLOCKS = 2;
    localparam integer TREE_CORE = 0;
    localparam integer TREE_LINK = 1;
    localparam integer TREE_FLASH = 2;
    localparam integer TREE_NONE = 3;

    reg         core_clk;
    reg         rx_clk;
    reg         flash_clk;
    reg         rst_n;
    reg         scan_enable;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;
    wire [15:0] tx_data;
    wire        tx_ctl;
    wire        tx_clk;
    wire        fa_ce_n;
    wire        fa_cle;
    wire        fa_ale;
    wire        fa_we_n;
    wire        fa_re_n;
    wire        fa_wp_n;
    wire [7:0]  fa_dq;
    wire        fa_dqs;
    wire        fb_ce_n;
    wire        fb_cle;
    wire        fb_ale;
    wire        fb_we_n;
    wire        fb_re_n;
    wire        fb_wp_n;
    wire [7:0]  fb_dq;
    wire        fb_dqs;

    `include "chain_sizes.vh"

    reg  [23:0] flop_info [0:FLOP_COUNT-1];
    reg         value [0:FLOP_COUNT-1];
    reg         previous [0:FLOP_COUNT-1];
    reg         captured [0:FLOP_COUNT-1];
    integer     flop_at [0:8*LONGEST-1];
    integer     chain_length [0:7];
    reg  [7:0]  input_mask [0:3];
    reg  [7:0]  output_mask [0:3];
    reg  [7:0]  pattern [0:3*LONGEST-1];
    reg  [7:0]  strobe;

    integer     load_errors;
    integer     capture_errors;
    integer     unload_errors;
    integer     flush_errors;
    integer     hold_errors;
    integer     protocol_errors;
    integer     unknown_captures;
    reg         hold_watch;
    integer     test_clocks;
    integer     g;
    real        last_rise;
    real        last_change;
    integer     i;
    integer     c;
    integer     k;
    integer     step;
    reg [31:0]  random_state;

    `include "sample_flops.vh"

    halesia_uhs2 dut (
        .core_clk    (core_clk),
        .rx_clk      (rx_clk),
        .flash_clk   (flash_clk),
        .rst_n       (rst_n),
        .test_mode   (1'b1),
        .scan_enable (scan_enable),
        .rx_data     (16'h5a5a),
        .rx_ctl      (1'b0),
        .tx_data     (tx_data),
        .tx_ctl      (tx_ctl),
        .tx_clk      (tx_clk),
        .fa_ce_n     (fa_ce_n),
        .fa_cle      (fa_cle),
        .fa_ale      (fa_ale),
        .fa_we_n     (fa_we_n),
        .fa_re_n     (fa_re_n),
        .fa_wp_n     (fa_wp_n),
        .fa_rb_n     (1'b0),
        .fa_dq       (fa_dq),
        .fa_dqs      (fa_dqs),
        .fb_ce_n     (fb_ce_n),
        .fb_cle      (fb_cle),
        .fb_ale      (fb_ale),
        .fb_we_n     (fb_we_n),
        .fb_re_n     (fb_re_n),
        .fb_wp_n     (fb_wp_n),
        .fb_rb_n     (1'b0),
        .fb_dq       (fb_dq),
        .fb_dqs      (fb_dqs)
    );

    // scan pins
    assign fa_dq[3:0] = scan_in[3:0];
    assign fb_dq[3:0] = scan_in[7:4];
    assign scan_out = {fb_dq[7:4], fa_dq[7:4]};

`ifdef SDF_FILE
    // layout delays
    // a zero clock-to-output time means the annotation did not take, which icarus does not report
    localparam real LEAST_OUTPUT_DELAY = 0.5;
    real        output_delay;
    integer     delay_errors;

    initial begin
        $sdf_annotate(`SDF_FILE, dut);
        output_delay = 1.0e9;
        delay_errors = 0;
    end

    always @(scan_out)
        if (scan_enable && rst_n && $realtime - last_rise < output_delay)
            output_delay = $realtime - last_rise;
`endif

    // the functional clocks keep running, so a tree left on its own source shows up as extra shifts
    initial begin
        rx_clk = 1'b0;
        #1.3;
        forever #6.41 rx_clk = ~rx_clk;
    end

    initial begin
        flash_clk = 1'b0;
        #2.9;
        forever #10.0 flash_clk = ~flash_clk;
    end

    // test-mode levels of the flash controls and the transmit lane
    task check_held;
        begin
            if (hold_watch && ({tx_data, tx_ctl, tx_clk} !== {16'd0, 1'b1, 1'b0}
                               || {fa_ce_n, fa_cle, fa_ale, fa_we_n, fa_re_n, fa_wp_n, fa_dqs} !== 7'b1001100
                               || {fb_ce_n, fb_cle, fb_ale, fb_we_n, fb_re_n, fb_wp_n, fb_dqs} !== 7'b1001100)) begin
                hold_errors = hold_errors + 1;
                if (hold_errors <= 10)
                    $display("shift_sim: hold broken at %0.2f ns: tx_data %h tx_ctl %b tx_clk %b fa %b fb %b (ce_n cle ale we_n re_n wp_n dqs)",
                             $realtime,
                             tx_data, tx_ctl, tx_clk, {fa_ce_n, fa_cle, fa_ale, fa_we_n, fa_re_n, fa_wp_n, fa_dqs},
                             {fb_ce_n, fb_cle, fb_ale, fb_we_n, fb_re_n, fb_wp_n, fb_dqs});
            end
        end
    endtask

    always @(tx_data or tx_ctl or tx_clk or fa_ce_n or fa_cle or fa_ale or fa_we_n or fa_re_n or fa_wp_n or fa_dqs
             or fb_ce_n or fb_cle or fb_ale or fb_we_n or fb_re_n or fb_wp_n or fb_dqs)
        check_held;

    // dead periods
    // scan_enable and rst_n may change only in the first of two test periods without a rising edge, at
    // most 10 ns into it, because no mode times their paths. a change closer to a rising edge is a failure
    always @(posedge core_clk) begin
        if ($realtime - last_change < 2.0 * PERIOD - LATEST_CHANGE) begin
            protocol_errors = protocol_errors + 1;
            if (protocol_errors <= 10)
                $display("shift_sim: test clock at %0.2f ns, %0.2f ns after scan_enable or rst_n changed", $realtime,
                         $realtime - last_change);
        end
        last_rise = $realtime;
    end

    always @(scan_enable or rst_n) begin
        if ($realtime > 0.0) begin
            if ($realtime - last_rise < PERIOD) begin
                protocol_errors = protocol_errors + 1;
                if (protocol_errors <= 10)
                    $display("shift_sim: scan_enable %b rst_n %b at %0.2f ns, %0.2f ns after a test clock", scan_enable, rst_n,
                             $realtime, $realtime - last_rise);
            end
            last_change = $realtime;
        end
    end

    // the pins change 9 ns into a dead period, with the scan inputs of the first shift cycle
    task set_test_pins;
        input enable;
        input reset_n;
        input [7:0] first_bits;
        begin
            #(PERIOD);
            scan_enable = enable;
            rst_n = reset_n;
            scan_in = first_bits;
            #(PERIOD);
        end
    endtask

    // one test clock from the middle of the low phase to the middle of the next
    task test_clock;
        begin
            #(TO_RISE);
            core_clk = 1'b1;
            #(HIGH);
            core_clk = 1'b0;
            #(AFTER_FALL);
            test_clocks = test_clocks + 1;
        end
    endtask

    // one shift cycle. each output is strobed 3.5 ns before the test clock that drives it, and each
    // input takes the next cycle's bit 9 ns after the test clock that samples it, unless a capture follows
    task shift_cycle;
        input integer number;
        input integer cycle;
        input continues;
        reg [7:0] next_bits;
        begin
            if (cycle % 256 == 0) begin
                $display("progress: pattern %0d cycle %0d at %0.0f ns", number, cycle, $realtime);
                $fflush;
            end
            next_bits = pattern[number * LONGEST + cycle + 1];
            for (g = 0; g < 4; g = g + 1) begin
                strobe = (strobe & ~output_mask[g]) | (scan_out & output_mask[g]);
                test_clock;
                if (continues || cycle < LONGEST - 1)
                    scan_in = (scan_in & ~input_mask[g]) | (next_bits & input_mask[g]);
            end
        end
    endtask

    // bit that a pattern leaves in a flop, counted from the chain input
    function loaded_bit;
        input integer number;
        input integer chain;
        input integer position;
        reg [7:0] bits;
        begin
            bits = pattern[number * LONGEST + LONGEST - 1 - position];
            loaded_bit = bits[chain];
        end
    endfunction

    task check_load;
        input integer number;
        integer errors;
        begin
            errors = 0;
            sample_flops;
            for (i = 0; i < FLOP_COUNT; i = i + 1) begin
                if (value[i] !== loaded_bit(number, flop_info[i][23:20], flop_info[i][15:0])) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("shift_sim: pattern %0d load mismatch chain %0d position %0d holds %b expected %b", number,
                                 flop_info[i][23:20], flop_info[i][15:0], value[i],
                                 loaded_bit(number, flop_info[i][23:20], flop_info[i][15:0]));
                end
            end
            $display("shift_sim: pattern %0d loaded, %0d of %0d flops wrong", number, errors, FLOP_COUNT);
            load_errors = load_errors + errors;
        end
    endtask

    // a capture clock may move only the flops of its own tree
    task capture_clock;
        input integer tree;
        input [8*8-1:0] label;
        integer moved;
        integer errors;
        begin
            for (i = 0; i < FLOP_COUNT; i = i + 1)
                previous[i] = value[i];
            test_clock;
            sample_flops;
            moved = 0;
            errors = 0;
            for (i = 0; i < FLOP_COUNT; i = i + 1) begin
                if (value[i] !== previous[i]) begin
                    if (flop_info[i][19:18] == tree)
                        moved = moved + 1;
                    else begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("shift_sim: %0s capture clock moved chain %0d position %0d of the %0s tree", label,
                                     flop_info[i][23:20], flop_info[i][15:0],
                                     flop_info[i][19:18] == TREE_CORE ? "core" : flop_info[i][19:18] == TREE_LINK ? "link" : "flash");
                    end
                end
            end
            $display("shift_sim: %0s capture clock moved %0d flops of its tree and %0d others", label, moved, errors);
            capture_errors = capture_errors + errors;
        end
    endtask

    initial begin
        $readmemh("flops.hex", flop_info);
        for (c = 0; c < 8; c = c + 1)
            chain_length[c] = 0;
        for (g = 0; g < 4; g = g + 1) begin
            input_mask[g] = 8'd0;
            output_mask[g] = 8'd0;
        end
        for (i = 0; i < 8 * LONGEST; i = i + 1)
            flop_at[i] = -1;
        for (i = 0; i < FLOP_COUNT; i = i + 1) begin
            c = flop_info[i][23:20];
            k = flop_info[i][15:0];
            flop_at[c * LONGEST + k] = i;
            if (k + 1 > chain_length[c])
                chain_length[c] = k + 1;
        end
        for (c = 0; c < 8; c = c + 1) begin
            g = flop_info[flop_at[c * LONGEST]][17:16];
            input_mask[g][c] = 1'b1;
            g = flop_info[flop_at[c * LONGEST + chain_length[c] - 1]][17:16];
            output_mask[g][c] = 1'b1;
        end

        // three patterns from a fixed xorshift
        random_state = 32'h2545f491;
        for (i = 0; i < 3 * LONGEST; i = i + 1) begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            pattern[i] = random_state[7:0];
        end

        load_errors = 0;
        capture_errors = 0;
        unload_errors = 0;
        flush_errors = 0;
        hold_errors = 0;
        protocol_errors = 0;
        unknown_captures = 0;
        test_clocks = 0;
        last_rise = -1.0e9;
        last_change = -1.0e9;
        hold_watch = 1'b0;
        core_clk = 1'b0;
        scan_enable = 1'b0;
        scan_in = 8'd0;
        rst_n = 1'b0;
        #1;
`ifdef SDF_FILE
        // the held levels settle through the pad and gate delays during the first reset clock,
        // so in a timed run the watch starts after it with one check of the levels
        test_clock;
        hold_watch = 1'b1;
        check_held;
`else
        hold_watch = 1'b1;
`endif

        // reset, then an odd number of idle clocks before the first shift
        repeat (4)
            test_clock;
        set_test_pins(1'b0, 1'b1, 8'd0);
        repeat (IDLE_CLOCKS)
            test_clock;

        // load
        set_test_pins(1'b1, 1'b1, pattern[0]);
        for (k = 0; k < LONGEST; k = k + 1)
            shift_cycle(0, k, 1'b0);
        check_load(0);
        if (load_errors + hold_errors + protocol_errors > 0 && $test$plusargs("stop_after_load")) begin
            $display("shift_sim: stopped after the first load");
            report;
        end

        // capture one tree a clock, then clocks that must move nothing
        set_test_pins(1'b0, 1'b1, scan_in);
        sample_flops;
        capture_clock(TREE_CORE, "core");
        capture_clock(TREE_LINK, "link");
        capture_clock(TREE_FLASH, "flash");
        for (i = 0; i < FLOP_COUNT; i = i + 1) begin
            captured[i] = value[i];
            if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                unknown_captures = unknown_captures + 1;
                if (unknown_captures <= 5)
                    $display("shift_sim: captured unknown in chain %0d position %0d", flop_info[i][23:20], flop_info[i][15:0]);
            end
        end
        repeat (EXTRA_CAPTURE_CLOCKS)
            capture_clock(TREE_NONE, "extra");

        // unload the capture while the second pattern goes in
        set_test_pins(1'b1, 1'b1, pattern[LONGEST]);
        for (k = 0; k < LONGEST; k = k + 1) begin
            shift_cycle(1, k, 1'b1);
            for (c = 0; c < 8; c = c + 1) begin
                if (k < chain_length[c]) begin
                    step = flop_at[c * LONGEST + chain_length[c] - 1 - k];
                    if (strobe[c] !== captured[step]) begin
                        unload_errors = unload_errors + 1;
                        if (unload_errors <= 10)
                            $display("shift_sim: unload chain %0d cycle %0d gave %b, position %0d captured %b", c, k,
                                     strobe[c], chain_length[c] - 1 - k, captured[step]);
                    end
                end else if (strobe[c] !== pattern[LONGEST + k - chain_length[c]][c]) begin
                    unload_errors = unload_errors + 1;
                    if (unload_errors <= 10)
                        $display("shift_sim: unload chain %0d cycle %0d gave %b, the second pattern's bit %0d is %b", c, k,
                                 strobe[c], k - chain_length[c], pattern[LONGEST + k - chain_length[c]][c]);
                end
            end
        end
        check_load(1);

        // flush the second pattern without a capture
        for (k = 0; k < LONGEST; k = k + 1) begin
            shift_cycle(2, k, 1'b0);
            for (c = 0; c < 8; c = c + 1) begin
                if (k < chain_length[c]) begin
                    if (strobe[c] !== loaded_bit(1, c, chain_length[c] - 1 - k)) begin
                        flush_errors = flush_errors + 1;
                        if (flush_errors <= 10)
                            $display("shift_sim: flush chain %0d cycle %0d gave %b expected %b", c, k, strobe[c],
                                     loaded_bit(1, c, chain_length[c] - 1 - k));
                    end
                end else if (strobe[c] !== pattern[2 * LONGEST + k - chain_length[c]][c]) begin
                    flush_errors = flush_errors + 1;
                    if (flush_errors <= 10)
                        $display("shift_sim: flush chain %0d cycle %0d gave %b expected the third pattern's bit %0d", c, k,
                                 strobe[c], k - chain_length[c]);
                end
            end
        end
        report;
    end

    task report;
        begin
            hold_watch = 1'b0;
`ifdef SDF_FILE
            if (output_delay < LEAST_OUTPUT_DELAY) begin
                delay_errors = 1;
                $display("shift_sim: shortest clock to scan output time %0.3f ns, under %0.3f ns, so the SDF delays are missing",
                         output_delay, LEAST_OUTPUT_DELAY);
            end else
                $display("shift_sim: shortest clock to scan output time %0.3f ns", output_delay);
`endif
            $display("shift_sim: %0d flops in chains of %0d %0d %0d %0d %0d %0d %0d %0d, %0d test clocks, %0d captured unknown",
                     FLOP_COUNT, chain_length[0], chain_length[1], chain_length[2], chain_length[3], chain_length[4],
                     chain_length[5], chain_length[6], chain_length[7], test_clocks, unknown_captures);
            $display("shift_sim: errors load %0d capture %0d unload %0d flush %0d hold %0d protocol %0d", load_errors,
                     capture_errors, unload_errors, flush_errors, hold_errors, protocol_errors);
`ifdef SDF_FILE
            if (load_errors + capture_errors + unload_errors + flush_errors + hold_errors + protocol_errors + delay_errors == 0)
`else
            if (load_errors + capture_errors + unload_errors + flush_errors + hold_errors + protocol_errors == 0)
`endif
                $display("SHIFT_SIM PASS");
            else
                $display("SHIFT_SIM FAIL");
            $finish;
        end
    endtask

endmodule
