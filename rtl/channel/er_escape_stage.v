// Escape-ring stage: a 27-flit circular buffer written on core_clk and read
// on the transmit clock, which is core_clk or core_clk divided by two, so the
// crossing is timed and has no synchronizers. Each entry has a write toggle
// and a read toggle that differ while the entry holds a flit. Both sides
// frame packets by the length bit of the head. A place is taken at the edge
// that writes a head and is returned at the core edge after the one that
// reads the tail, and esc_free counts the places that remain.
module er_escape_stage (
    input         clk,
    input         reset_n,
    input  [65:0] txf_flit,
    input         txf_valid,
    output [1:0]  esc_free,
    input         tx_clk,
    input         tx_reset_n,
    output        out_ready,
    output [65:0] out_flit,
    output        out_head,
    input         out_take
);

    localparam ENTRIES = 27;
    localparam LEN_BIT = 10;

    reg  [ENTRIES-1:0]    write_select;
    reg  [ENTRIES-1:0]    write_phase;
    reg  [3:0]            write_remaining;
    reg  [1:0]            free_q;
    reg                   tail_seen;
    wire                  head_written;
    wire                  tail_freed;
    wire [ENTRIES*66-1:0] entries;

    reg  [ENTRIES-1:0]    read_select;
    reg  [ENTRIES-1:0]    read_phase;
    reg  [3:0]            read_remaining;
    reg                   tail_toggle;
    reg  [65:0]           read_flit;
    reg                   read_ready;
    wire                  read_tail;
    integer               i;

    // storage
    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            reg [65:0] flit_q;

            always @(posedge clk) begin
                if (txf_valid & write_select[entry]) begin
                    flit_q <= txf_flit;
                end
            end

            assign entries[entry*66 +: 66] = flit_q;
        end
    endgenerate

    // write side and places
    assign head_written = txf_valid & (write_remaining == 4'd0);
    assign tail_freed = tail_toggle ^ tail_seen;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
            write_phase <= {ENTRIES{1'b0}};
            write_remaining <= 4'd0;
            free_q <= 2'd3;
            tail_seen <= 1'b0;
        end else begin
            if (txf_valid) begin
                write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
                write_phase <= write_phase ^ write_select;
                if (write_remaining == 4'd0) begin
                    write_remaining <= txf_flit[LEN_BIT] ? 4'd8 : 4'd0;
                end else begin
                    write_remaining <= write_remaining - 4'd1;
                end
            end
            tail_seen <= tail_toggle;
            if (head_written & ~tail_freed) begin
                free_q <= free_q - 2'd1;
            end else if (tail_freed & ~head_written) begin
                free_q <= free_q + 2'd1;
            end
        end
    end

    assign esc_free = free_q;

    // read side on the transmit clock
    always @(*) begin
        read_flit = 66'd0;
        read_ready = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            read_flit = read_flit | ({66{read_select[i]}} & entries[i*66 +: 66]);
            read_ready = read_ready | (read_select[i] & (write_phase[i] ^ read_phase[i]));
        end
    end

    assign read_tail = (read_remaining == 4'd0) ? ~read_flit[LEN_BIT] : (read_remaining == 4'd1);

    always @(posedge tx_clk) begin
        if (!tx_reset_n) begin
            read_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
            read_phase <= {ENTRIES{1'b0}};
            read_remaining <= 4'd0;
            tail_toggle <= 1'b0;
        end else if (out_take) begin
            read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
            read_phase <= read_phase ^ read_select;
            if (read_remaining == 4'd0) begin
                read_remaining <= read_flit[LEN_BIT] ? 4'd8 : 4'd0;
            end else begin
                read_remaining <= read_remaining - 4'd1;
            end
            if (read_tail) begin
                tail_toggle <= ~tail_toggle;
            end
        end
    end

    assign out_ready = read_ready;
    assign out_flit = read_flit;
    assign out_head = (read_remaining == 4'd0);

endmodule
