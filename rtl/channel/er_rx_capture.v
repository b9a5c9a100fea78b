// Seam input registers. We frame the captured flits by the length bit of each
// head and drop valid flits that belong to no packet, such as the pad flits
// that follow a far transmitter reset once the packet it cut is complete.
module er_rx_capture (
    input         clk,
    input         reset_n,
    input  [63:0] si_data,
    input         si_valid,
    input         si_head,
    input         si_tail,
    input         si_stop,
    output        flit_valid,
    output        flit_start,
    output [65:0] flit,
    output        far_stop
);

    reg [63:0] data_q;
    reg        valid_q;
    reg        head_q;
    reg        tail_q;
    reg        stop_q;
    reg [3:0]  remaining;

    // capture
    always @(posedge clk) begin
        data_q <= si_data;
        head_q <= si_head;
        tail_q <= si_tail;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
            stop_q <= 1'b1;
        end else begin
            valid_q <= si_valid;
            stop_q <= si_stop;
        end
    end

    // Packet framing. A head marker inside a packet is carried as a body flit,
    // and the top counts the mismatch.
    assign flit_start = valid_q & head_q & (remaining == 4'd0);
    assign flit_valid = flit_start | (valid_q & (remaining != 4'd0));

    always @(posedge clk) begin
        if (!reset_n) begin
            remaining <= 4'd0;
        end else if (flit_valid) begin
            if (flit_start) begin
                remaining <= data_q[10] ? 4'd8 : 4'd0;
            end else begin
                remaining <= remaining - 4'd1;
            end
        end
    end

    assign flit = {tail_q, head_q, data_q};
    assign far_stop = stop_q;

endmodule
