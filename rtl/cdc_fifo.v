module cdc_fifo #(
    parameter WIDTH       = 16,
    parameter DEPTH_LOG2  = 4,
    parameter STOP_LEADER = "write"
) (
    input                   write_clk,
    input                   write_rst_n,
    input                   write_chip_rst_n,
    input                   write_clear,
    input                   write_valid,
    input  [WIDTH-1:0]      write_data,
    output                  write_ready,
    output                  read_stopped_seen,
    input                   read_clk,
    input                   read_rst_n,
    input                   read_chip_rst_n,
    input                   read_clear,
    output                  read_valid,
    output [WIDTH-1:0]      read_data,
    input                   read_ready,
    output [DEPTH_LOG2:0]   read_count,
    output                  write_stopped_seen
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg  [WIDTH-1:0]      storage [0:DEPTH-1];
    reg  [DEPTH_LOG2:0]   write_pointer;
    reg  [DEPTH_LOG2:0]   write_gray;
    reg                   write_stopped;
    reg  [DEPTH_LOG2:0]   read_pointer;
    reg  [DEPTH_LOG2:0]   read_gray;
    reg                   read_stopped;
    wire [DEPTH_LOG2:0]   read_gray_seen;
    wire [DEPTH_LOG2:0]   write_gray_seen;
    reg  [DEPTH_LOG2:0]   write_pointer_seen;
    wire [DEPTH_LOG2:0]   write_pointer_next;
    wire [DEPTH_LOG2:0]   read_pointer_next;
    wire                  write_hold;
    wire                  read_hold;
    wire                  full;
    wire                  push;
    wire                  pop;
    integer               i;

    // write side
    synchronizer #(.WIDTH(DEPTH_LOG2 + 1)) u_read_gray_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_seen)
    );

    synchronizer u_read_stopped_sync (
        .clk   (write_clk),
        .rst_n (write_chip_rst_n),
        .d     (read_stopped),
        .q     (read_stopped_seen)
    );

    // a side returns to zero only after the far side has stopped as well, to keep the far side from acting on the jump of a cleared pointer
    assign write_hold = write_clear | read_stopped_seen;
    assign full = write_gray == {~read_gray_seen[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_seen[DEPTH_LOG2-2:0]};
    assign write_ready = ~write_hold & ~full;
    assign push = write_valid & write_ready;
    assign write_pointer_next = write_pointer + 1'b1;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
            write_gray <= {(DEPTH_LOG2 + 1){1'b0}};
        end else begin
            if (write_clear & read_stopped_seen) begin
                write_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
                write_gray <= {(DEPTH_LOG2 + 1){1'b0}};
            end else if (push) begin
                write_pointer <= write_pointer_next;
                write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
            end
        end
    end

    // stop flags
    // the leader's flag follows its clear. the other side's rises only once it has seen the
    // leader's and zeroed, so the leader sees it only with both sides at zero. the flags and their
    // synchronizers take the chip resets, which keeps a side that is reset showing its stop. keep
    // holds each flag as a flop of its own, which synthesis would otherwise merge with the equal
    // flags of other FIFOs
    (* keep *)
    always @(posedge write_clk or negedge write_chip_rst_n) begin
        if (!write_chip_rst_n)
            write_stopped <= 1'b0;
        else if (STOP_LEADER == "write")
            write_stopped <= write_clear;
        else
            write_stopped <= write_clear & read_stopped_seen;
    end

    always @(posedge write_clk) begin
        if (push)
            storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    // read side
    synchronizer #(.WIDTH(DEPTH_LOG2 + 1)) u_write_gray_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_seen)
    );

    synchronizer u_write_stopped_sync (
        .clk   (read_clk),
        .rst_n (read_chip_rst_n),
        .d     (write_stopped),
        .q     (write_stopped_seen)
    );

    always @* begin
        for (i = 0; i <= DEPTH_LOG2; i = i + 1)
            write_pointer_seen[i] = ^(write_gray_seen >> i);
    end

    assign read_hold = read_clear | write_stopped_seen;
    assign read_valid = ~read_hold & (write_gray_seen != read_gray);
    assign read_data = storage[read_pointer[DEPTH_LOG2-1:0]];
    assign read_count = read_hold ? {(DEPTH_LOG2 + 1){1'b0}} : write_pointer_seen - read_pointer;
    assign pop = read_valid & read_ready;
    assign read_pointer_next = read_pointer + 1'b1;

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
            read_gray <= {(DEPTH_LOG2 + 1){1'b0}};
        end else begin
            if (read_clear & write_stopped_seen) begin
                read_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
                read_gray <= {(DEPTH_LOG2 + 1){1'b0}};
            end else if (pop) begin
                read_pointer <= read_pointer_next;
                read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
            end
        end
    end

    (* keep *)
    always @(posedge read_clk or negedge read_chip_rst_n) begin
        if (!read_chip_rst_n)
            read_stopped <= 1'b0;
        else if (STOP_LEADER == "read")
            read_stopped <= read_clear;
        else
            read_stopped <= read_clear & write_stopped_seen;
    end

endmodule
