// Injection queue of one mesh port. We frame each accepted flit by the head's
// length, register it and write its data to the SRAM, dropping headless
// flits. The queue counts its room in 14 places of one maximum packet, so a
// head is taken only into a free place and the rest of its packet always
// follows. The read side reads only up to the end of the last whole packet,
// reframes the words as they leave the SRAM and routes each head on its way
// into a four-entry prefetch buffer, whose front is the crossbar input.
module er_inject_queue (
    input         clk,
    input         reset_n,
    input  [65:0] mi_flit,
    input         mi_valid,
    output        mi_ready,
    input  [11:0] route_table,
    input         selected,
    output [7:0]  request,
    output        present_valid,
    output        present_head,
    output        present_last,
    output [63:0] present_data,
    output        headless_event,
    output        marker_event
);

    localparam [3:0] PLACES = 4'd14;

    reg        ready_q;
    reg        accept_active;
    reg [3:0]  accept_remaining;
    reg        input_valid;
    reg        input_write;
    reg        input_body;
    reg        input_last;
    reg [65:0] input_flit;
    reg [6:0]  write_address;
    reg [6:0]  commit_address;
    reg [3:0]  places_used;

    reg [6:0]  read_address;
    reg        read_pending;
    reg        capture_valid;
    reg [63:0] capture_data;
    reg        read_active;
    reg [3:0]  read_remaining;

    reg [63:0] buffer_data [0:3];
    reg [3:0]  buffer_head;
    reg [3:0]  buffer_last;
    reg [7:0]  buffer_request [0:3];
    reg [1:0]  buffer_write_pointer;
    reg [1:0]  buffer_read_pointer;
    reg [2:0]  buffer_count;

    wire        accept;
    wire        accept_head;
    wire        accept_last;
    wire        accept_active_next;
    wire        write_enable;
    wire        write_drop;
    wire        place_freed;
    wire [3:0]  places_next;
    wire [2:0]  outstanding;
    wire        read_issue;
    wire [63:0] read_data;
    wire        capture_head;
    wire        capture_last;
    wire [7:0]  capture_request;
    wire        take;
    wire [2:0]  buffer_count_kept;
    wire [2:0]  buffer_count_after_take;

    // accept and framing
    assign accept = mi_valid & ready_q;
    assign mi_ready = ready_q;
    assign accept_head = ~accept_active & mi_flit[64];
    assign accept_last = accept_active ? (accept_remaining == 4'd1) : ~mi_flit[10];
    assign accept_active_next = accept ? (accept_active ? (accept_remaining != 4'd1) : (mi_flit[64] & mi_flit[10]))
                                       : accept_active;

    always @(posedge clk) begin
        if (!reset_n) begin
            accept_active <= 1'b0;
            accept_remaining <= 4'd0;
        end else if (accept) begin
            accept_active <= accept_active_next;
            accept_remaining <= accept_active ? accept_remaining - 4'd1 : 4'd8;
        end
    end

    always @(posedge clk) begin
        input_flit <= mi_flit;
        input_body <= accept_active;
        input_last <= accept_last;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            input_write <= 1'b0;
        end else begin
            input_valid <= accept;
            input_write <= accept & (accept_active | mi_flit[64]);
        end
    end

    assign write_enable = input_write;
    assign write_drop = input_valid & ~input_write;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_address <= 7'd0;
            commit_address <= 7'd0;
        end else if (write_enable) begin
            write_address <= write_address + 7'd1;
            if (input_last) begin
                commit_address <= write_address + 7'd1;
            end
        end
    end

    assign headless_event = write_drop;
    assign marker_event = write_enable & ((input_body & input_flit[64]) | (input_flit[65] != input_last));

    // A place is taken by each head as it is accepted and returned when the
    // crossbar takes the tail. Ready is registered, so it looks at the flit
    // that follows: a body flit always has its place, a head needs a free one.
    assign place_freed = take & present_last;
    assign places_next = places_used + {3'd0, accept & accept_head} - {3'd0, place_freed};

    always @(posedge clk) begin
        if (!reset_n) begin
            places_used <= 4'd0;
            ready_q <= 1'b0;
        end else begin
            places_used <= places_next;
            ready_q <= accept_active_next | place_freed | (places_used + {3'd0, accept & accept_head} != PLACES);
        end
    end

    // storage
    er_sram_128x64 u_sram (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (input_flit[63:0]),
        .read_enable   (read_issue),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // Reads stop at the commit address, which moves at the edge that writes
    // a tail, so no entry is read in the cycle it is written.
    assign outstanding = {2'd0, read_pending} + {2'd0, capture_valid} + buffer_count;
    assign read_issue = (read_address != commit_address) & (outstanding < 3'd4);

    always @(posedge clk) begin
        if (!reset_n) begin
            read_address <= 7'd0;
            read_pending <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            if (read_issue) begin
                read_address <= read_address + 7'd1;
            end
            read_pending <= read_issue;
            capture_valid <= read_pending;
        end
    end

    always @(posedge clk) begin
        capture_data <= read_data;
    end

    // reframing and route
    assign capture_head = ~read_active;
    assign capture_last = read_active ? (read_remaining == 4'd1) : ~capture_data[10];

    er_route_lookup u_route (
        .offsets     (capture_data[9:0]),
        .endpoint    (capture_data[12:11]),
        .route_table (route_table),
        .request     (capture_request)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            read_active <= 1'b0;
            read_remaining <= 4'd0;
        end else if (capture_valid) begin
            if (capture_head) begin
                read_active <= capture_data[10];
                read_remaining <= 4'd8;
            end else begin
                read_remaining <= read_remaining - 4'd1;
                if (read_remaining == 4'd1) begin
                    read_active <= 1'b0;
                end
            end
        end
    end

    // prefetch buffer
    always @(posedge clk) begin
        if (capture_valid) begin
            buffer_data[buffer_write_pointer] <= capture_data;
            buffer_head[buffer_write_pointer] <= capture_head;
            buffer_last[buffer_write_pointer] <= capture_last;
            buffer_request[buffer_write_pointer] <= capture_request & {8{capture_head}};
        end
    end

    // The count without and with a take is formed ahead of the late take.
    assign take = selected & present_valid;
    assign buffer_count_kept = buffer_count + {2'd0, capture_valid};
    assign buffer_count_after_take = buffer_count - {2'd0, ~capture_valid};

    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_write_pointer <= 2'd0;
            buffer_read_pointer <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (capture_valid) begin
                buffer_write_pointer <= buffer_write_pointer + 2'd1;
            end
            if (take) begin
                buffer_read_pointer <= buffer_read_pointer + 2'd1;
            end
            buffer_count <= take ? buffer_count_after_take : buffer_count_kept;
        end
    end

    // crossbar input
    assign present_valid = (buffer_count != 3'd0);
    assign present_data = buffer_data[buffer_read_pointer];
    assign present_head = buffer_head[buffer_read_pointer];
    assign present_last = buffer_last[buffer_read_pointer];
    assign request = buffer_request[buffer_read_pointer] & {8{present_valid}};

endmodule
