// Crossbar input for one receive path. It frames the flits from the
// partition's FIFO register by length, routes heads and forwards the flits of
// a granted packet. A head that is not granted at once moves into a hold
// register, so that rxf_pop depends only on rxf_valid and our own registers
// and never on the arbiters. When the receive path resets under a granted
// packet, we complete the packet with zero flits.
module er_receive_input (
    input         clk,
    input         reset_n,
    input  [65:0] rxf_flit,
    input         rxf_valid,
    input         rxf_reset,
    output        rxf_pop,
    output        rxf_done,
    input  [11:0] route_table,
    input         selected,
    output [7:0]  request,
    output        present_valid,
    output        present_head,
    output        present_last,
    output [63:0] present_data,
    output        headless_event,
    output        marker_event,
    output        completion_event
);

    reg        hold_full;
    reg [63:0] hold_data;
    reg        hold_tail_marker;
    reg [7:0]  hold_request;
    reg        active;
    reg        completing;
    reg [3:0]  remaining;
    reg        last_flag;
    reg        done_q;

    wire       idle;
    wire       present_nine;
    wire       bypass_valid;
    wire       bypass_head;
    wire [7:0] bypass_request;
    wire       request_enable;
    wire       take;
    wire       granted;
    wire       tail_marker;
    wire       head_mismatch;
    wire       body_mismatch;

    assign idle = ~active;
    assign bypass_valid = rxf_valid & ~rxf_reset;
    assign bypass_head = bypass_valid & rxf_flit[64];

    er_route_lookup u_route (
        .offsets     (rxf_flit[9:0]),
        .endpoint    (rxf_flit[12:11]),
        .route_table (route_table),
        .request     (bypass_request)
    );

    // pop and requests
    assign rxf_pop = rxf_valid & ~hold_full & ~completing;

    assign request_enable = idle & ~rxf_reset;
    assign request = {8{request_enable & hold_full}} & hold_request
                   | {8{request_enable & ~hold_full & bypass_head}} & bypass_request;

    // presented flit
    assign present_valid = hold_full | completing | bypass_valid;
    assign present_head = idle;
    assign present_nine = hold_full ? hold_data[10] : rxf_flit[10];
    assign present_last = idle ? ~present_nine : last_flag;
    assign present_data = hold_full ? hold_data : rxf_flit[63:0] & {64{~completing}};

    assign take = selected & present_valid;
    assign granted = selected & idle;

    // The partition returns the packet's place to the far side once we have
    // taken its last flit. The grant comes late in the cycle, so the pulse
    // leaves from a register. Zero flits that complete a packet under
    // rxf_reset return none, since the reset clears the count.
    always @(posedge clk) begin
        if (!reset_n) begin
            done_q <= 1'b0;
        end else begin
            done_q <= take & present_last & ~completing & ~rxf_reset;
        end
    end

    assign rxf_done = done_q;

    // hold register
    always @(posedge clk) begin
        if (!hold_full) begin
            hold_data <= rxf_flit[63:0];
            hold_tail_marker <= rxf_flit[65];
            hold_request <= bypass_request;
        end
    end

    // Under rxf_reset a waiting head is discarded like the flits behind it,
    // since its packet can no longer arrive whole.
    always @(posedge clk) begin
        if (!reset_n) begin
            hold_full <= 1'b0;
        end else if (hold_full) begin
            if (granted | rxf_reset) begin
                hold_full <= 1'b0;
            end
        end else if (idle & bypass_head & ~selected) begin
            hold_full <= 1'b1;
        end
    end

    // packet count and completion
    always @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b0;
            completing <= 1'b0;
            remaining <= 4'd0;
            last_flag <= 1'b0;
        end else if (take) begin
            if (idle) begin
                active <= present_nine;
                remaining <= 4'd8;
                last_flag <= 1'b0;
            end else begin
                remaining <= remaining - 4'd1;
                last_flag <= (remaining == 4'd2);
                if (last_flag) begin
                    active <= 1'b0;
                    completing <= 1'b0;
                end
            end
        end else if (active & rxf_reset) begin
            completing <= 1'b1;
        end
    end

    // framing events
    assign tail_marker = hold_full ? hold_tail_marker : rxf_flit[65];
    assign head_mismatch = idle & (tail_marker == present_nine);
    assign body_mismatch = ~idle & ~completing & (rxf_flit[64] | (rxf_flit[65] != last_flag));

    assign headless_event = idle & ~hold_full & bypass_valid & ~rxf_flit[64];
    assign marker_event = take & (head_mismatch | body_mismatch);
    assign completion_event = active & ~completing & rxf_reset;

endmodule
