module link_tx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        chip_rst_n,
    input  wire        stop,
    output reg         stop_done,
    output reg         response_started,
    input  wire        test_mode,
    output wire [15:0] tx_data_pad,
    output wire        tx_ctl_pad,
    input  wire        transmit_valid,
    output reg         transmit_ready,
    input  wire [18:0] transmit_data,
    input  wire [4:0]  transmit_count,
    input  wire        grant_pending,
    input  wire [7:0]  grant_limit,
    output reg         grant_sent,
    input  wire        reply_valid,
    input  wire        reply_nak,
    input  wire [2:0]  reply_sequence,
    input  wire        window_open,
    input  wire [2:0]  send_sequence,
    input  wire        replay_pending,
    input  wire [15:0] replay_word,
    input  wire        replay_last,
    output reg         replay_start,
    output reg         replay_advance,
    output reg         replay_cut,
    output reg         record_valid,
    output reg         record_first,
    output reg         record_last,
    output reg  [15:0] record_word
);

    localparam [3:0] CODE_SOP = 4'd1;
    localparam [3:0] CODE_EOP = 4'd2;
    localparam [3:0] CODE_FCG = 4'd4;
    localparam [3:0] CODE_ACK = 4'd5;
    localparam [3:0] CODE_NAK = 4'd6;

    localparam [3:0] TYPE_DATA = 4'd2;
    localparam [3:0] TYPE_RSP = 4'd4;

    localparam [2:0] STATE_BETWEEN = 3'd0;
    localparam [2:0] STATE_NEW = 3'd1;
    localparam [2:0] STATE_REPLAY = 3'd2;
    localparam [2:0] STATE_CRC = 3'd3;
    localparam [2:0] STATE_EOP = 3'd4;
    localparam [2:0] STATE_RESPONSE = 3'd5;

    localparam [4:0] DATA_START_COUNT = 5'd12;
    localparam [4:0] RESPONSE_WORDS = 5'd2;

    reg  [2:0]  state;
    reg  [2:0]  state_next;
    reg         sending_data;
    reg         sending_data_next;
    reg  [15:0] crc;
    wire [15:0] crc_next;
    reg         crc_load;
    reg         crc_clear;

    reg         reply_pending;
    reg         reply_pending_nak;
    reg  [2:0]  reply_pending_sequence;
    reg         reply_sent;

    wire        head_first;
    wire        head_last;
    wire        head_data;
    wire [15:0] head_word;
    wire        head_ready;
    wire        start_new;
    wire [15:0] new_word;
    wire [15:0] body_word;

    reg         frame_ctl_next;
    reg  [15:0] frame_data_next;
    reg         record_next;
    reg         frame_ctl;
    reg  [15:0] frame_data;
    reg         out_ctl;
    reg  [15:0] out_data;

    reg  [1:0]  held_count;
    reg  [1:0]  held_count_next;
    reg  [15:0] held_word0;
    reg  [15:0] held_word1;
    reg         held_load0;
    reg         held_load1;
    reg         response_index;
    wire        held_pop;
    wire        response_ready;
    reg         response_start;

    // transmit fifo head
    assign head_first = transmit_data[18];
    assign head_last = transmit_data[17];
    assign head_data = transmit_data[16];
    assign head_word = transmit_data[15:0];

    // a data packet waits for enough words that the core stays ahead of the lane
    assign head_ready = head_data && transmit_count >= DATA_START_COUNT && window_open;
    assign start_new = transmit_valid && head_first && head_ready && held_count == 2'd0 && !stop;

    // both words of a response are taken from the fifo before its sop, because a stop can
    // block the fifo at any cycle and a response that has started must still be finished
    assign held_pop = !stop && state != STATE_NEW && state != STATE_RESPONSE && transmit_valid
        && (held_count == 2'd1 || (held_count == 2'd0 && head_first && !head_data && transmit_count >= RESPONSE_WORDS));
    assign response_ready = held_count == 2'd2 || (held_count == 2'd1 && held_pop);

    assign new_word = (head_first && sending_data) ? {send_sequence, head_word[12:0]} : head_word;
    assign body_word = (state == STATE_REPLAY) ? replay_word :
                       (state == STATE_RESPONSE) ? (response_index ? held_word1 : held_word0) : new_word;

    // packet crc
    crc16_word crc_generate (
        .crc(crc),
        .data(body_word),
        .next_crc(crc_next)
    );

    // arbitration and framing
    always @(*) begin
        state_next = state;
        sending_data_next = sending_data;
        frame_ctl_next = 1'b1;
        frame_data_next = 16'd0;
        crc_load = 1'b0;
        crc_clear = 1'b0;
        record_next = 1'b0;
        transmit_ready = held_pop;
        grant_sent = 1'b0;
        reply_sent = 1'b0;
        replay_start = 1'b0;
        replay_advance = 1'b0;
        replay_cut = 1'b0;
        response_start = 1'b0;
        held_load0 = held_pop && held_count == 2'd0;
        held_load1 = held_pop && held_count == 2'd1;
        held_count_next = held_count + {1'b0, held_pop};

        case (state)
            // under a stop the lane only idles, so that the lane registers hold IDL when the link reset asserts
            STATE_BETWEEN: begin
                if (stop) begin
                    held_count_next = 2'd0;
                end else if (grant_pending) begin
                    frame_data_next = {CODE_FCG, 4'd0, grant_limit};
                    grant_sent = 1'b1;
                end else if (reply_pending) begin
                    frame_data_next = {reply_pending_nak ? CODE_NAK : CODE_ACK, 9'd0, reply_pending_sequence};
                    reply_sent = 1'b1;
                end else if (replay_pending) begin
                    frame_data_next = {CODE_SOP, 8'd0, TYPE_DATA};
                    crc_clear = 1'b1;
                    replay_start = 1'b1;
                    state_next = STATE_REPLAY;
                end else if (response_ready) begin
                    frame_data_next = {CODE_SOP, 8'd0, TYPE_RSP};
                    crc_clear = 1'b1;
                    response_start = 1'b1;
                    held_count_next = 2'd0;
                    sending_data_next = 1'b0;
                    state_next = STATE_RESPONSE;
                end else if (start_new) begin
                    frame_data_next = {CODE_SOP, 8'd0, TYPE_DATA};
                    crc_clear = 1'b1;
                    sending_data_next = 1'b1;
                    state_next = STATE_NEW;
                end else if (transmit_valid && !head_first && held_count == 2'd0) begin
                    transmit_ready = 1'b1;
                end
            end

            // a stop ends a data packet at once with the complement of its crc, so the host drops it
            STATE_NEW: begin
                if (stop) begin
                    frame_ctl_next = 1'b0;
                    frame_data_next = ~crc;
                    state_next = STATE_EOP;
                end else if (transmit_valid) begin
                    transmit_ready = 1'b1;
                    frame_ctl_next = 1'b0;
                    frame_data_next = body_word;
                    crc_load = 1'b1;
                    record_next = 1'b1;
                    if (head_last)
                        state_next = STATE_CRC;
                end
            end

            STATE_REPLAY: begin
                frame_ctl_next = 1'b0;
                if (stop) begin
                    frame_data_next = ~crc;
                    replay_cut = 1'b1;
                    state_next = STATE_EOP;
                end else begin
                    frame_data_next = body_word;
                    crc_load = 1'b1;
                    replay_advance = 1'b1;
                    if (replay_last)
                        state_next = STATE_CRC;
                end
            end

            STATE_RESPONSE: begin
                frame_ctl_next = 1'b0;
                frame_data_next = body_word;
                crc_load = 1'b1;
                if (response_index)
                    state_next = STATE_CRC;
            end

            STATE_CRC: begin
                frame_ctl_next = 1'b0;
                frame_data_next = crc;
                state_next = STATE_EOP;
            end

            default: begin
                frame_data_next = {CODE_EOP, 12'd0};
                state_next = STATE_BETWEEN;
            end
        endcase
    end

    // frame register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_BETWEEN;
            sending_data <= 1'b0;
            crc <= 16'hFFFF;
            frame_ctl <= 1'b1;
            frame_data <= 16'd0;
            record_valid <= 1'b0;
            record_first <= 1'b0;
            record_last <= 1'b0;
            record_word <= 16'd0;
        end else begin
            state <= state_next;
            sending_data <= sending_data_next;
            frame_ctl <= frame_ctl_next;
            frame_data <= frame_data_next;
            if (crc_clear)
                crc <= 16'hFFFF;
            else if (crc_load)
                crc <= crc_next;
            record_valid <= record_next;
            record_first <= head_first;
            record_last <= head_last;
            record_word <= new_word;
        end
    end

    // response words taken ahead of the sop
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_count <= 2'd0;
            held_word0 <= 16'd0;
            held_word1 <= 16'd0;
            response_index <= 1'b0;
        end else begin
            held_count <= held_count_next;
            if (held_load0)
                held_word0 <= head_word;
            if (held_load1)
                held_word1 <= head_word;
            response_index <= state == STATE_RESPONSE && !response_index;
        end
    end

    // a newer ack or nak replaces a pending one, because either covers every packet before it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_pending <= 1'b0;
            reply_pending_nak <= 1'b0;
            reply_pending_sequence <= 3'd0;
        end else if (reply_valid) begin
            reply_pending <= 1'b1;
            reply_pending_nak <= reply_nak;
            reply_pending_sequence <= reply_sequence;
        end else if (reply_sent) begin
            reply_pending <= 1'b0;
        end
    end

    // the stop is done once the lane is between packets and idles, and it stays done until the stop drops
    always @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n)
            stop_done <= 1'b0;
        else
            stop_done <= stop && state == STATE_BETWEEN;
    end

    // one toggle a response started, counted back by the core
    always @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n)
            response_started <= 1'b0;
        else if (response_start)
            response_started <= !response_started;
    end

    // output register and test hold
    // a link reset asserts only after stop_done, when the frame register already holds IDL,
    // so the lane registers never see the asynchronous reset of the frame register change a value
    always @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            out_ctl <= 1'b1;
            out_data <= 16'd0;
        end else begin
            out_ctl <= frame_ctl;
            out_data <= frame_data;
        end
    end

    assign tx_ctl_pad = out_ctl | test_mode;
    assign tx_data_pad = out_data & {16{!test_mode}};

endmodule
