module task_queue (
    input wire clk,
    input wire rst_n,
    input wire scan_enable,

    input wire command_valid,
    output wire command_ready,
    input wire [4:0] command_tag,
    input wire command_write,
    input wire [31:0] command_address,
    input wire [15:0] command_count,
    input wire writes_enabled,

    output reg queue_response_valid,
    input wire queue_response_ready,
    output reg [3:0] queue_response_code,
    output wire [7:0] queue_response_tag,
    output reg [15:0] queue_response_value,

    output reg [5:0] queued_count,
    output wire task_appended,
    input wire context_request_valid,
    output wire context_request_ready,
    input wire [4:0] context_request_position,
    output reg context_range_valid,
    output reg context_count_valid,
    output reg [4:0] context_tag,
    output wire [31:0] context_start,
    output wire [31:0] context_end,
    output wire context_write,
    output wire [15:0] context_count,
    input wire dequeue_valid,
    input wire [4:0] dequeue_position,

    input wire retire_valid,
    input wire [4:0] retire_tag,
    output reg [5:0] tasks_held,
    output wire writes_held
);

    localparam COMMAND_IDLE = 3'd0;
    localparam COMMAND_CHECK = 3'd1;
    localparam COMMAND_DECIDE = 3'd2;
    localparam COMMAND_STORE = 3'd3;
    localparam COMMAND_ANSWER = 3'd4;
    localparam COMMAND_APPEND = 3'd5;

    localparam RESPONSE_ACCEPTED = 4'd1;
    localparam RESPONSE_REJECTED = 4'd2;

    localparam REASON_TAG_IN_USE = 16'd1;
    localparam REASON_RANGE = 16'd3;
    localparam REASON_WRITE_PROTECTED = 16'd4;

    reg [2:0] command_state;
    reg [4:0] task_tag;
    reg task_write;
    reg [31:0] task_start;
    reg [15:0] task_count;
    reg [31:0] task_end;
    reg range_bad;
    reg tag_busy;
    reg write_blocked;
    reg task_accepted;

    reg [31:0] in_use;
    reg [31:0] write_in_use;
    reg [159:0] order_tags;

    reg store_pending;
    reg fetch_pending;
    reg fetch_busy;
    reg [4:0] fetch_tag;

    reg memory_enable;
    reg memory_write;
    reg [5:0] memory_address;
    wire [63:0] memory_write_data;
    wire [63:0] memory_read_data;
    reg [63:0] read_word;
    reg read_first_issued;
    reg read_second_issued;

    wire [15:0] count_less_one;
    wire [32:0] end_sum;
    wire accept;
    wire reject;
    wire store_done;
    wire fetch_start;
    wire store_start;
    wire second_word_due;
    wire retire_effective;
    wire append;
    wire [4:0] count_after_dequeue;
    wire [31:0] append_select;
    wire [31:0] shift_select;
    wire [159:0] order_tags_shifted;
    reg [159:0] order_tags_next;
    integer i;

    assign command_ready = (command_state == COMMAND_IDLE);
    assign queue_response_tag = {3'd0, task_tag};

    // command checks
    assign count_less_one = task_count - 16'd1;
    assign end_sum = {1'b0, task_start} + {17'd0, count_less_one};

    assign accept = (command_state == COMMAND_DECIDE) & ~tag_busy & ~range_bad & ~write_blocked;
    assign reject = (command_state == COMMAND_DECIDE) & (tag_busy | range_bad | write_blocked);
    assign store_done = memory_enable & memory_write & memory_address[0];
    assign append = (command_state == COMMAND_APPEND);
    assign task_appended = append;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_state <= COMMAND_IDLE;
            task_tag <= 5'd0;
            task_write <= 1'b0;
            task_start <= 32'd0;
            task_count <= 16'd0;
            task_end <= 32'd0;
            range_bad <= 1'b0;
            tag_busy <= 1'b0;
            write_blocked <= 1'b0;
            task_accepted <= 1'b0;
            queue_response_valid <= 1'b0;
            queue_response_code <= 4'd0;
            queue_response_value <= 16'd0;
        end else begin
            case (command_state)
                COMMAND_IDLE: begin
                    if (command_valid) begin
                        task_tag <= command_tag;
                        task_write <= command_write;
                        task_start <= command_address;
                        task_count <= command_count;
                        command_state <= COMMAND_CHECK;
                    end
                end

                COMMAND_CHECK: begin
                    task_end <= end_sum[31:0];
                    range_bad <= end_sum[32] | (task_count == 16'd0);
                    tag_busy <= in_use[task_tag];
                    write_blocked <= task_write & ~writes_enabled;
                    command_state <= COMMAND_DECIDE;
                end

                COMMAND_DECIDE: begin
                    task_accepted <= accept;
                    if (reject) begin
                        queue_response_valid <= 1'b1;
                        queue_response_code <= RESPONSE_REJECTED;
                        command_state <= COMMAND_ANSWER;
                        if (tag_busy) begin
                            queue_response_value <= REASON_TAG_IN_USE;
                        end else if (range_bad) begin
                            queue_response_value <= REASON_RANGE;
                        end else begin
                            queue_response_value <= REASON_WRITE_PROTECTED;
                        end
                    end else begin
                        command_state <= COMMAND_STORE;
                    end
                end

                COMMAND_STORE: begin
                    if (store_done) begin
                        queue_response_valid <= 1'b1;
                        queue_response_code <= RESPONSE_ACCEPTED;
                        queue_response_value <= 16'd0;
                        command_state <= COMMAND_ANSWER;
                    end
                end

                COMMAND_ANSWER: begin
                    if (queue_response_ready) begin
                        queue_response_valid <= 1'b0;
                        if (task_accepted) begin
                            command_state <= COMMAND_APPEND;
                        end else begin
                            command_state <= COMMAND_IDLE;
                        end
                    end
                end

                default: begin
                    command_state <= COMMAND_IDLE;
                end
            endcase
        end
    end

    // tags in use
    assign retire_effective = retire_valid & in_use[retire_tag];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_use <= 32'd0;
            write_in_use <= 32'd0;
            tasks_held <= 6'd0;
        end else begin
            if (retire_effective) begin
                in_use[retire_tag] <= 1'b0;
                write_in_use[retire_tag] <= 1'b0;
            end
            if (accept) begin
                in_use[task_tag] <= 1'b1;
                write_in_use[task_tag] <= task_write;
            end
            if (accept && !retire_effective) begin
                tasks_held <= tasks_held + 6'd1;
            end else if (retire_effective && !accept) begin
                tasks_held <= tasks_held - 6'd1;
            end
        end
    end

    // a write task queued or dispatched
    assign writes_held = |write_in_use;

    // age order, oldest at position 0
    assign count_after_dequeue = queued_count[4:0] - {4'd0, dequeue_valid};
    assign append_select = 32'd1 << count_after_dequeue;
    assign shift_select = ~((32'd1 << dequeue_position) - 32'd1);
    assign order_tags_shifted = {5'd0, order_tags[159:5]};

    always @(*) begin
        order_tags_next = order_tags;
        for (i = 0; i < 32; i = i + 1) begin
            if (append && append_select[i]) begin
                order_tags_next[5*i +: 5] = task_tag;
            end else if (dequeue_valid && shift_select[i]) begin
                order_tags_next[5*i +: 5] = order_tags_shifted[5*i +: 5];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_tags <= 160'd0;
            queued_count <= 6'd0;
        end else begin
            order_tags <= order_tags_next;
            if (append && !dequeue_valid) begin
                queued_count <= queued_count + 6'd1;
            end else if (dequeue_valid && !append) begin
                queued_count <= queued_count - 6'd1;
            end
        end
    end

    // context fetch
    assign context_request_ready = ~fetch_busy & ~dequeue_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_busy <= 1'b0;
            fetch_tag <= 5'd0;
        end else begin
            if (context_request_valid && context_request_ready) begin
                fetch_busy <= 1'b1;
                fetch_tag <= order_tags[5*context_request_position +: 5];
            end else if (context_count_valid) begin
                fetch_busy <= 1'b0;
            end
        end
    end

    // context memory port
    assign second_word_due = memory_enable & ~memory_address[0];
    assign store_start = ~second_word_due & store_pending;
    assign fetch_start = ~second_word_due & ~store_pending & fetch_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_pending <= 1'b0;
            fetch_pending <= 1'b0;
        end else begin
            if (accept) begin
                store_pending <= 1'b1;
            end else if (store_start) begin
                store_pending <= 1'b0;
            end
            if (context_request_valid && context_request_ready) begin
                fetch_pending <= 1'b1;
            end else if (fetch_start) begin
                fetch_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_address <= 6'd0;
        end else if (second_word_due) begin
            memory_address[0] <= 1'b1;
        end else if (store_start) begin
            memory_enable <= 1'b1;
            memory_write <= 1'b1;
            memory_address <= {task_tag, 1'b0};
        end else if (fetch_start) begin
            memory_enable <= 1'b1;
            memory_write <= 1'b0;
            memory_address <= {fetch_tag, 1'b0};
        end else begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
        end
    end

    // word 0 holds the range, word 1 the direction and count
    assign memory_write_data = memory_address[0] ? {47'd0, task_write, task_count} : {task_end, task_start};

    sram_1p_64x64 task_ctx (
        .clk(clk),
        .enable(memory_enable),
        .write(memory_write),
        .address(memory_address),
        .write_data(memory_write_data),
        .read_data(memory_read_data),
        .scan_enable(scan_enable)
    );

    // read data registered straight from the macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 64'd0;
            read_first_issued <= 1'b0;
            read_second_issued <= 1'b0;
            context_range_valid <= 1'b0;
            context_count_valid <= 1'b0;
            context_tag <= 5'd0;
        end else begin
            read_word <= memory_read_data;
            read_first_issued <= memory_enable & ~memory_write & ~memory_address[0];
            read_second_issued <= memory_enable & ~memory_write & memory_address[0];
            context_range_valid <= read_first_issued;
            context_count_valid <= read_second_issued;
            if (read_first_issued) begin
                context_tag <= fetch_tag;
            end
        end
    end

    assign context_start = read_word[31:0];
    assign context_end = read_word[63:32];
    assign context_count = read_word[15:0];
    assign context_write = read_word[16];

endmodule
