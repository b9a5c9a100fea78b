// Flip-flop FIFO between the capture stage and the asynchronous FIFO. A flit
// bypasses it only while it is empty and the asynchronous FIFO has room, so
// flits keep their order. The stop request counts the receive path in places
// of one maximum packet: a place is taken by each captured head and returned
// when the top has taken the packet's tail. The stop is low with two or more
// places free, high with none, and with one free it drops for a 2-cycle pulse
// after 11 cycles high, which lets the far transmitter start one head.
module er_skid_buffer #(
    parameter SKID_DEPTH = 28
) (
    input         clk,
    input         reset_n,
    input         in_valid,
    input         in_start,
    input  [65:0] in_flit,
    input         fifo_room,
    input  [2:0]  return_gray,
    output        out_valid,
    output [65:0] out_flit,
    output        stop_request
);

    // whole maximum packets in the skid, the FIFO and its output register
    localparam [2:0] PLACES = (SKID_DEPTH + 9) / 9;
    localparam [2:0] LOW_LIMIT = PLACES - 3'd2;
    localparam [2:0] PULSE_LEVEL = PLACES - 3'd1;
    localparam [3:0] HIGH_CYCLES = 4'd11;

    reg  [SKID_DEPTH-1:0]    write_select;
    reg  [SKID_DEPTH-1:0]    read_select;
    reg  [SKID_DEPTH-1:0]    occupied;
    wire [SKID_DEPTH-1:0]    occupied_next;
    wire [SKID_DEPTH*66-1:0] entries;
    reg  [65:0]              head_flit;
    wire                     skid_empty;
    wire                     push;
    wire                     pop;
    wire [2:0]               return_gray_sync;
    wire [2:0]               returned;
    reg  [2:0]               returned_seen;
    reg  [2:0]               counted;
    wire [2:0]               counted_next;
    reg                      request_q;
    reg  [3:0]               high_count;
    reg                      pulse_q;
    wire                     pulse_start;
    integer                  i;

    assign skid_empty = ~occupied[0];
    assign pop = ~skid_empty & fifo_room;
    assign push = in_valid & ~(skid_empty & fifo_room);

    // storage
    genvar entry;
    generate
        for (entry = 0; entry < SKID_DEPTH; entry = entry + 1) begin : g_entry
            reg [65:0] flit_q;

            always @(posedge clk) begin
                if (push & write_select[entry]) begin
                    flit_q <= in_flit;
                end
            end

            assign entries[entry*66 +: 66] = flit_q;
        end
    endgenerate

    always @(*) begin
        head_flit = 66'd0;
        for (i = 0; i < SKID_DEPTH; i = i + 1) begin
            head_flit = head_flit | ({66{read_select[i]}} & entries[i*66 +: 66]);
        end
    end

    // pointers and occupancy
    assign occupied_next = (push & ~pop) ? {occupied[SKID_DEPTH-2:0], 1'b1} :
                           (pop & ~push) ? {1'b0, occupied[SKID_DEPTH-1:1]} :
                           occupied;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_select <= {{(SKID_DEPTH-1){1'b0}}, 1'b1};
            read_select <= {{(SKID_DEPTH-1){1'b0}}, 1'b1};
            occupied <= {SKID_DEPTH{1'b0}};
        end else begin
            if (push) begin
                write_select <= {write_select[SKID_DEPTH-2:0], write_select[SKID_DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[SKID_DEPTH-2:0], read_select[SKID_DEPTH-1]};
            end
            occupied <= occupied_next;
        end
    end

    // place count
    er_sync #(.WIDTH(3)) u_return_sync (
        .clk   (clk),
        .rst_n (reset_n),
        .d     (return_gray),
        .q     (return_gray_sync)
    );

    assign returned = {return_gray_sync[2],
                       return_gray_sync[2] ^ return_gray_sync[1],
                       ^return_gray_sync};
    assign counted_next = counted + {2'd0, in_start} - (returned - returned_seen);

    always @(posedge clk) begin
        if (!reset_n) begin
            returned_seen <= 3'd0;
            counted <= 3'd0;
        end else begin
            returned_seen <= returned;
            counted <= counted_next;
        end
    end

    // stop request and pulse
    assign pulse_start = request_q & (high_count == HIGH_CYCLES);

    always @(posedge clk) begin
        if (!reset_n) begin
            request_q <= 1'b1;
            high_count <= 4'd0;
            pulse_q <= 1'b0;
        end else if (counted_next <= LOW_LIMIT) begin
            request_q <= 1'b0;
            high_count <= 4'd0;
            pulse_q <= 1'b0;
        end else if ((counted_next == PULSE_LEVEL) & (pulse_q | pulse_start)) begin
            request_q <= 1'b0;
            high_count <= 4'd0;
            pulse_q <= ~pulse_q;
        end else begin
            request_q <= 1'b1;
            pulse_q <= 1'b0;
            if (!request_q) begin
                high_count <= 4'd1;
            end else if (high_count != HIGH_CYCLES) begin
                high_count <= high_count + 4'd1;
            end
        end
    end

    assign out_valid = skid_empty ? in_valid : 1'b1;
    assign out_flit = skid_empty ? in_flit : head_flit;
    assign stop_request = request_q;

endmodule
