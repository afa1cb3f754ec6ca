module flash_engine (
    input             clk,
    input             rst_n,
    input             stop,
    input             writes_enabled,
    input             writes_held,
    output reg        port_writes_enabled,
    input             job_valid,
    output            job_ready,
    input             job_write,
    input      [1:0]  job_slot,
    input      [1:0]  job_bank,
    input      [31:0] job_block,
    output reg        done_valid,
    output reg [1:0]  done_status,
    output     [1:0]  buffer_bank,
    output            buffer_enable,
    output            buffer_write,
    output     [8:0]  buffer_address,
    output     [31:0] buffer_write_data,
    input      [31:0] buffer_read_data,
    output            flash_out_valid,
    input             flash_out_ready,
    output     [17:0] flash_out_data,
    input             flash_in_valid,
    output            flash_in_ready,
    input      [16:0] flash_in_data
);

    localparam STEP_WAIT_IDLE   = 4'd0;
    localparam STEP_COMMAND     = 4'd1;
    localparam STEP_ADDRESS     = 4'd2;
    localparam STEP_DATA        = 4'd3;
    localparam STEP_CONFIRM     = 4'd4;
    localparam STEP_WAIT_BUSY   = 4'd5;
    localparam STEP_READ        = 4'd6;
    localparam STEP_END         = 4'd7;
    localparam STEP_IDLE        = 4'd8;

    localparam STATUS_DONE    = 2'd0;
    localparam STATUS_STOPPED = 2'd1;
    localparam STATUS_FAILED  = 2'd2;

    // issue side
    reg  [3:0]  step;
    reg  [1:0]  address_count;
    reg  [7:0]  data_count;
    reg         issue_write;
    reg  [1:0]  issue_slot;
    reg  [1:0]  issue_bank;
    reg  [31:0] issue_block;
    reg  [17:0] out_entry;

    // program data prefetch
    reg  [6:0]  fetch_word;
    reg         fetch_running;
    reg  [2:0]  fetch_pipe;
    reg  [31:0] fetch_buffer [0:3];
    reg  [1:0]  buffer_head;
    reg  [1:0]  buffer_tail;
    reg  [2:0]  buffer_count;
    reg  [2:0]  fetch_credit;
    wire        fetch_issue;
    wire        fetch_arrive;
    wire        half_taken;
    wire [31:0] head_word;

    // jobs in flight
    reg  [4:0]  pending [0:3];
    reg  [1:0]  pending_head;
    reg  [1:0]  pending_tail;
    reg  [2:0]  pending_count;
    wire        accept;
    wire        finish;
    wire [4:0]  pending_job;
    wire        job_is_write;

    // completion side
    reg  [1:0]  ready_count;
    reg  [7:0]  read_count;
    reg  [15:0] low_half;
    reg         store_pending;
    reg  [31:0] store_word;
    reg  [8:0]  store_address;
    reg  [1:0]  store_bank;
    reg         store_last;
    wire        take_in;
    wire        in_status;
    wire        in_expired;
    wire        status_finish;

    // job intake
    assign job_ready = step == STEP_IDLE & pending_count != 3'd4 & ~stop;
    assign accept = job_valid & job_ready;

    // operation entries for the out fifo
    // bit 2 marks the wait ahead of a program, which the port also holds until wp_n is high
    always @* begin
        case (step)
            STEP_WAIT_IDLE: out_entry = {2'd3, 13'd0, issue_write, 2'd2};
            STEP_WAIT_BUSY: out_entry = {2'd3, 16'd2};
            STEP_COMMAND:   out_entry = {2'd0, 8'd0, issue_write ? 8'h80 : 8'h00};
            STEP_ADDRESS:   out_entry = {2'd1, 8'd0, issue_block[address_count*8 +: 8]};
            STEP_DATA:      out_entry = {2'd2, data_count[0] ? head_word[31:16] : head_word[15:0]};
            STEP_CONFIRM:   out_entry = {2'd0, 8'd0, issue_write ? 8'h10 : 8'h30};
            STEP_READ:      out_entry = {2'd3, 16'd1};
            default:        out_entry = {2'd3, 16'd0};
        endcase
    end

    assign flash_out_valid = step != STEP_IDLE & ~stop & (step != STEP_DATA | buffer_count != 3'd0);
    assign flash_out_data = out_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            address_count <= 2'd0;
            data_count <= 8'd0;
            issue_write <= 1'b0;
            issue_slot <= 2'd0;
            issue_bank <= 2'd0;
            issue_block <= 32'd0;
        end else if (stop) begin
            step <= STEP_IDLE;
        end else if (accept) begin
            step <= STEP_WAIT_IDLE;
            issue_write <= job_write;
            issue_slot <= job_slot;
            issue_bank <= job_bank;
            issue_block <= job_block;
            address_count <= 2'd0;
            data_count <= 8'd0;
        end else if (flash_out_valid & flash_out_ready) begin
            case (step)
                STEP_WAIT_IDLE: step <= STEP_COMMAND;
                STEP_COMMAND:   step <= STEP_ADDRESS;
                STEP_ADDRESS: begin
                    address_count <= address_count + 2'd1;
                    if (address_count == 2'd3)
                        step <= issue_write ? STEP_DATA : STEP_CONFIRM;
                end
                STEP_DATA: begin
                    data_count <= data_count + 8'd1;
                    if (data_count == 8'd255)
                        step <= STEP_CONFIRM;
                end
                STEP_CONFIRM:   step <= STEP_WAIT_BUSY;
                STEP_WAIT_BUSY: step <= issue_write ? STEP_END : STEP_READ;
                STEP_READ:      step <= STEP_END;
                default:        step <= STEP_IDLE;
            endcase
        end
    end

    // program data prefetch, four words ahead
    assign half_taken = step == STEP_DATA & flash_out_valid & flash_out_ready;
    assign head_word = fetch_buffer[buffer_head];
    assign fetch_issue = fetch_running & ~store_pending & fetch_credit != 3'd0 & ~stop;
    assign fetch_arrive = fetch_pipe[2];

    always @(posedge clk or negedge rst_n) begin : prefetch
        integer i;
        if (!rst_n) begin
            fetch_word <= 7'd0;
            fetch_running <= 1'b0;
            fetch_pipe <= 3'd0;
            fetch_credit <= 3'd4;
            buffer_head <= 2'd0;
            buffer_tail <= 2'd0;
            buffer_count <= 3'd0;
            for (i = 0; i < 4; i = i + 1)
                fetch_buffer[i] <= 32'd0;
        end else if (stop) begin
            fetch_running <= 1'b0;
            fetch_pipe <= 3'd0;
            fetch_credit <= 3'd4;
            buffer_head <= 2'd0;
            buffer_tail <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            fetch_pipe <= {fetch_pipe[1:0], fetch_issue};
            if (accept & job_write) begin
                fetch_running <= 1'b1;
                fetch_word <= 7'd0;
            end else if (fetch_issue) begin
                fetch_word <= fetch_word + 7'd1;
                if (fetch_word == 7'd127)
                    fetch_running <= 1'b0;
            end
            if (fetch_arrive) begin
                fetch_buffer[buffer_tail] <= buffer_read_data;
                buffer_tail <= buffer_tail + 2'd1;
            end
            if (half_taken & data_count[0])
                buffer_head <= buffer_head + 2'd1;
            buffer_count <= buffer_count + {2'd0, fetch_arrive} - {2'd0, half_taken & data_count[0]};
            fetch_credit <= fetch_credit - {2'd0, fetch_issue} + {2'd0, half_taken & data_count[0]};
        end
    end

    // bank port, read-data stores first
    assign buffer_enable = store_pending | fetch_issue;
    assign buffer_write = store_pending;
    assign buffer_bank = store_pending ? store_bank : issue_bank;
    assign buffer_address = store_pending ? store_address : {issue_slot, fetch_word};
    assign buffer_write_data = store_word;

    // jobs in flight, answered in order
    assign pending_job = pending[pending_head];
    assign job_is_write = pending_job[4];
    // a report is held back while the last store of a read finishes its job, so it is counted against the next job
    assign flash_in_ready = ~stop & ~(store_pending & store_last);
    assign take_in = flash_in_valid & flash_in_ready;
    assign in_status = flash_in_data[16];
    assign in_expired = flash_in_data[0];
    assign status_finish = take_in & in_status & (in_expired | (job_is_write & ready_count == 2'd1));
    assign finish = status_finish | (store_pending & store_last);

    always @(posedge clk or negedge rst_n) begin : jobs_pending
        integer i;
        if (!rst_n) begin
            pending_head <= 2'd0;
            pending_tail <= 2'd0;
            pending_count <= 3'd0;
            for (i = 0; i < 4; i = i + 1)
                pending[i] <= 5'd0;
        end else begin
            if (accept) begin
                pending[pending_tail] <= {job_write, job_bank, job_slot};
                pending_tail <= pending_tail + 2'd1;
            end
            if (stop & pending_count != 3'd0) begin
                pending_head <= pending_head + 2'd1;
                pending_count <= pending_count - 3'd1;
            end else begin
                if (finish)
                    pending_head <= pending_head + 2'd1;
                pending_count <= pending_count + {2'd0, accept} - {2'd0, finish};
            end
        end
    end

    // read data and ready reports from the port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= 2'd0;
            read_count <= 8'd0;
            low_half <= 16'd0;
            store_pending <= 1'b0;
            store_word <= 32'd0;
            store_address <= 9'd0;
            store_bank <= 2'd0;
            store_last <= 1'b0;
        end else if (stop) begin
            ready_count <= 2'd0;
            read_count <= 8'd0;
            store_pending <= 1'b0;
            store_last <= 1'b0;
        end else begin
            store_pending <= 1'b0;
            store_last <= 1'b0;
            if (take_in & in_status) begin
                if (status_finish)
                    ready_count <= 2'd0;
                else
                    ready_count <= ready_count + 2'd1;
            end else if (take_in) begin
                read_count <= read_count + 8'd1;
                if (read_count[0]) begin
                    store_pending <= 1'b1;
                    store_word <= {flash_in_data[15:0], low_half};
                    store_address <= {pending_job[1:0], read_count[7:1]};
                    store_bank <= pending_job[3:2];
                    store_last <= read_count == 8'd255;
                end else begin
                    low_half <= flash_in_data[15:0];
                end
                if (read_count == 8'd255)
                    ready_count <= 2'd0;
            end
        end
    end

    // write protect of the port
    // wp_n stays high while a write task is held, so that every write accepted before CONTROL
    // bit 0 is cleared is programmed. keep holds the flop of each port apart as the source of
    // its own crossing
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port_writes_enabled <= 1'b0;
        else
            port_writes_enabled <= writes_enabled | writes_held;
    end

    // bit 0 of done_status is the registered stop, equal to the FIFOs' stop flags. keep holds it
    // apart, so that no crossing flop also drives the burst engine
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_status <= STATUS_DONE;
        end else begin
            done_valid <= (stop & pending_count != 3'd0) | (~stop & finish);
            if (stop)
                done_status <= STATUS_STOPPED;
            else if (status_finish)
                done_status <= in_expired ? STATUS_FAILED : STATUS_DONE;
            else
                done_status <= STATUS_DONE;
        end
    end

endmodule
