module link_replay (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,
    input  wire        remote_ack,
    input  wire        remote_nak,
    input  wire [2:0]  remote_sequence,
    output wire        window_open,
    output reg  [2:0]  send_sequence,
    output wire        replay_pending,
    output reg  [15:0] replay_word,
    output wire        replay_last,
    input  wire        replay_start,
    input  wire        replay_advance,
    input  wire        replay_cut,
    input  wire        record_valid,
    input  wire        record_first,
    input  wire        record_last,
    input  wire [15:0] record_word
);

    reg  [2:0]   window_base;
    reg  [2:0]   replay_pointer;
    reg  [2:0]   base_next;
    reg  [2:0]   pointer_next;
    wire [2:0]   outstanding;
    wire [2:0]   remote_offset;
    wire         remote_in_window;
    wire         record_commit;
    wire         nak_accepted;
    reg          nak_while_recording;

    reg  [127:0] headers;
    reg  [8:0]   record_index;
    wire [7:0]   payload_index;
    wire [1:0]   record_slot;
    reg  [15:0]  payload_hold;
    reg          write_enable;
    reg  [8:0]   write_address;
    reg  [31:0]  write_data;

    reg  [2:0]   replay_sequence;
    reg  [2:0]   cut_offset;
    reg  [1:0]   replay_slot;
    reg  [8:0]   replay_index;
    reg          replay_busy;
    wire         read_enable;
    wire [8:0]   read_address;
    wire [31:0]  sram_read_data;
    reg  [31:0]  read_entry;

    // window arithmetic, offsets from the oldest unacknowledged packet
    assign outstanding = send_sequence - window_base;
    assign window_open = !outstanding[2];
    assign remote_offset = remote_sequence - window_base;
    assign remote_in_window = remote_offset < outstanding;
    assign replay_pending = replay_pointer != send_sequence;
    assign record_commit = record_valid && record_last;
    assign nak_accepted = remote_nak && remote_in_window;

    always @(*) begin
        base_next = window_base;
        pointer_next = replay_pointer;
        cut_offset = 3'd0;

        if (replay_start)
            pointer_next = replay_pointer + 3'd1;
        else if (record_commit && replay_pointer == send_sequence && !nak_while_recording)
            pointer_next = send_sequence + 3'd1;

        if (remote_ack && remote_in_window) begin
            base_next = remote_sequence + 3'd1;
            if (pointer_next - window_base <= remote_offset)
                pointer_next = remote_sequence + 3'd1;
        end

        if (nak_accepted) begin
            base_next = remote_sequence;
            pointer_next = remote_sequence;
        end

        // a replay cut by a stop is sent again, unless an acknowledge has covered it meanwhile
        cut_offset = replay_sequence - base_next;
        if (replay_cut && cut_offset < send_sequence - base_next && cut_offset < pointer_next - base_next)
            pointer_next = replay_sequence;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_sequence <= 3'd0;
            window_base <= 3'd0;
            replay_pointer <= 3'd0;
        end else begin
            if (record_commit)
                send_sequence <= send_sequence + 3'd1;
            window_base <= base_next;
            replay_pointer <= pointer_next;
        end
    end

    // a retry that arrives while a packet goes out covers that packet too, so its commit leaves it to the replay
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            nak_while_recording <= 1'b0;
        else if (nak_accepted)
            nak_while_recording <= 1'b1;
        else if (record_valid && (record_first || record_last))
            nak_while_recording <= 1'b0;
    end

    // recording of new data packets
    assign record_slot = send_sequence[1:0];
    assign payload_index = record_index[7:0] - 8'd2;

    // each header word is written through its own slot compare, because verilator misreads the negative shift that yosys writes for an indexed store
    always @(posedge clk or negedge rst_n) begin : recording
        integer k;
        if (!rst_n) begin
            headers <= 128'd0;
            record_index <= 9'd0;
            payload_hold <= 16'd0;
        end else if (record_valid) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (record_slot == k[1:0] && record_first)
                    headers[k*32 +: 16] <= record_word;
                if (record_slot == k[1:0] && !record_first && record_index == 9'd1)
                    headers[k*32 + 16 +: 16] <= record_word;
            end
            if (record_first) begin
                record_index <= 9'd1;
            end else begin
                record_index <= record_index + 9'd1;
                if (record_index != 9'd1 && !payload_index[0])
                    payload_hold <= record_word;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_address <= 9'd0;
            write_data <= 32'd0;
        end else begin
            write_enable <= record_valid && !record_first && record_index != 9'd1 && payload_index[0];
            write_address <= {record_slot, payload_index[7:1]};
            write_data <= {record_word, payload_hold};
        end
    end

    // replay read
    assign read_enable = replay_busy && !replay_index[8];
    assign read_address = {replay_slot, replay_index[7:1]};
    assign replay_last = replay_index == 9'd257;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_sequence <= 3'd0;
            replay_slot <= 2'd0;
            replay_index <= 9'd0;
            replay_busy <= 1'b0;
        end else if (replay_cut) begin
            replay_busy <= 1'b0;
        end else if (replay_start) begin
            replay_sequence <= replay_pointer;
            replay_slot <= replay_pointer[1:0];
            replay_index <= 9'd0;
            replay_busy <= 1'b1;
        end else if (replay_advance) begin
            replay_index <= replay_index + 9'd1;
            if (replay_last)
                replay_busy <= 1'b0;
        end
    end

    sram_2p_512x32 replay (
        .a_clk(clk),
        .a_enable(write_enable),
        .a_write(1'b1),
        .a_address(write_address),
        .a_write_data(write_data),
        .a_read_data(),
        .b_clk(clk),
        .b_enable(read_enable),
        .b_write(1'b0),
        .b_address(read_address),
        .b_write_data(32'd0),
        .b_read_data(sram_read_data),
        .scan_enable(scan_enable)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_entry <= 32'd0;
        else
            read_entry <= sram_read_data;
    end

    // the sop and both header words come from flops, which hides the two-cycle read of the first entry
    always @(*) begin
        if (replay_index == 9'd0)
            replay_word = headers[{replay_slot, 5'd0} +: 16];
        else if (replay_index == 9'd1)
            replay_word = headers[{replay_slot, 5'd16} +: 16];
        else if (!replay_index[0])
            replay_word = read_entry[15:0];
        else
            replay_word = read_entry[31:16];
    end

endmodule
