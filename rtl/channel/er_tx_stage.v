// Transmit stage on the transmit clock. The 68 seam output flops take one
// flit per cycle from the escape-ring stage. The synchronized si_stop is read
// only ahead of a head, so a packet once started goes out whole. A head may
// follow another within 11 cycles only on a stop that has been low for 6
// cycles. The far receiver's 2-cycle pulse reaches us through two crossings
// between the dies' clocks and can arrive up to 5 cycles long, or as long as
// our own clock pause when it meets a rate switch, so low cycles count only
// from 11 cycles after a forced stop or a reset. After reset we first send 8
// pad flits, which wait for si_stop. In test_mode the seam is held quiet by
// gates behind the flops.
module er_tx_stage (
    input         clk,
    input         reset_n,
    input         core_reset_n,
    input         test_mode,
    input         far_stop,
    input         stop_request,
    input         forced_stop,
    input         flit_ready,
    input         flit_head,
    input  [65:0] flit,
    output        flit_take,
    output [63:0] so_data,
    output        so_valid,
    output        so_head,
    output        so_tail,
    output        so_stop
);

    localparam [3:0] WINDOW = 4'd11;
    localparam [2:0] STEADY_LOW = 3'd6;
    localparam [3:0] GUARD = 4'd11;

    wire       far_stop_sync;
    wire       stop_request_sync;
    reg  [3:0] pads_left;
    wire       pad_phase;
    wire       launch_pad;
    wire       launch_flit;
    wire       launch_head;
    wire       head_allowed;
    wire       sending;
    reg  [3:0] guard_count;
    reg  [2:0] low_cycles;
    wire [2:0] low_now;
    reg  [3:0] last_head_age;
    reg  [3:0] previous_head_age;
    wire [3:0] last_head_older;
    wire [3:0] previous_head_older;

    reg [63:0] so_data_q;
    reg        so_valid_q;
    reg        so_head_q;
    reg        so_tail_q;
    reg        so_stop_q;

    // stop synchronizers
    er_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_far_stop_sync (
        .clk   (clk),
        .rst_n (reset_n),
        .d     (far_stop),
        .q     (far_stop_sync)
    );

    er_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_stop_request_sync (
        .clk   (clk),
        .rst_n (reset_n),
        .d     (stop_request),
        .q     (stop_request_sync)
    );

    // guard after a pause
    always @(posedge clk) begin
        if (!reset_n | forced_stop) begin
            guard_count <= GUARD;
        end else if (guard_count != 4'd0) begin
            guard_count <= guard_count - 4'd1;
        end
    end

    // head window
    assign low_now = (far_stop_sync | (guard_count != 4'd0)) ? 3'd0 :
                     (low_cycles == STEADY_LOW) ? STEADY_LOW : low_cycles + 3'd1;
    assign last_head_older = (last_head_age == WINDOW) ? WINDOW : last_head_age + 4'd1;
    assign previous_head_older = (previous_head_age == WINDOW) ? WINDOW : previous_head_age + 4'd1;
    assign head_allowed = ~far_stop_sync &
                          ((last_head_age == WINDOW) |
                           ((previous_head_age == WINDOW) & (low_now == STEADY_LOW)));

    always @(posedge clk) begin
        if (!reset_n) begin
            low_cycles <= 3'd0;
            last_head_age <= WINDOW;
            previous_head_age <= WINDOW;
        end else begin
            low_cycles <= low_now;
            if (launch_head) begin
                last_head_age <= 4'd0;
                previous_head_age <= last_head_older;
            end else begin
                last_head_age <= last_head_older;
                previous_head_age <= previous_head_older;
            end
        end
    end

    // launch
    // The core side enters reset up to two cycles before we do, and from
    // then on we send nothing and hold the stop.
    assign sending = reset_n & core_reset_n;
    assign pad_phase = (pads_left != 4'd0);
    assign launch_pad = pad_phase & ~far_stop_sync & sending;
    assign launch_flit = ~pad_phase & flit_ready & sending & (~flit_head | head_allowed);
    assign launch_head = launch_flit & flit_head;
    assign flit_take = launch_flit;

    always @(posedge clk) begin
        if (!reset_n) begin
            pads_left <= 4'd8;
        end else if (launch_pad) begin
            pads_left <= pads_left - 4'd1;
        end
    end

    // seam output flops
    always @(posedge clk) begin
        so_data_q <= {64{launch_flit}} & flit[63:0];
        so_head_q <= launch_flit & flit[64];
        so_tail_q <= launch_flit & flit[65];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            so_valid_q <= 1'b0;
            so_stop_q <= 1'b1;
        end else begin
            so_valid_q <= launch_pad | launch_flit;
            so_stop_q <= stop_request_sync | forced_stop | ~core_reset_n;
        end
    end

    assign so_data = so_data_q;
    assign so_valid = so_valid_q & ~test_mode;
    assign so_head = so_head_q;
    assign so_tail = so_tail_q;
    assign so_stop = so_stop_q | test_mode;

endmodule
