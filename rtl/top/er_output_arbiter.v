// Round-robin arbiter of one crossbar output. A grant needs the whole packet
// to fit ahead, counted in places: the bubble test on esc_free at a transmit
// output, or on the queue's unreserved places at an ejection output. The
// output then stays with the granted input until its last counted flit. We
// also bound how long a two-place head can wait behind through heads.
module er_output_arbiter #(
    parameter TRANSMIT = 1
) (
    input        clk,
    input        reset_n,
    input  [7:0] request,
    input  [7:0] input_valid,
    input  [7:0] input_last,
    input  [7:0] input_through,
    input  [1:0] esc_free,
    input        output_head,
    input        place_one,
    input        place_two,
    output [7:0] select,
    output       reserve
);

    reg  [7:0] priority_onehot;
    reg  [7:0] held;
    reg        busy;
    reg  [7:0] through_allowed;
    reg        withhold;
    reg  [5:0] wait_count;

    wire [7:0] eligible;
    wire [7:0] candidate;
    wire [7:0] grant;
    wire [7:0] held_next;
    wire       two_place_request;
    wire       two_place_grant;
    reg        withhold_next;

    // eligibility
    generate
        if (TRANSMIT != 0) begin : g_transmit
            wire stage_one;
            wire stage_two;

            assign stage_one = output_head ? esc_free[1] : |esc_free;
            assign stage_two = output_head ? &esc_free : esc_free[1];
            assign eligible = {8{stage_two}} | through_allowed & {8{stage_one}};
        end else begin : g_eject
            assign eligible = {8{place_two}} | through_allowed & {8{place_one}};
        end
    endgenerate

    assign candidate = request & eligible & {8{~busy}};

    // Input j wins over input i when the priority pointer lies in the cyclic
    // range i+1 to j, so the pointer input itself is never beaten.
    wire [15:0] priority_twice;

    assign priority_twice = {priority_onehot, priority_onehot};

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_grant
            wire [7:0] beaten_by;

            for (j = 0; j < 8; j = j + 1) begin : g_rival
                localparam RANGE_END = (j > i) ? j : j + 8;

                if (j == i) begin : g_self
                    assign beaten_by[j] = 1'b0;
                end else begin : g_other
                    assign beaten_by[j] = candidate[j] & |priority_twice[RANGE_END:i+1];
                end
            end

            assign grant[i] = candidate[i] & ~|beaten_by;
        end
    endgenerate

    // hold until the last counted flit
    assign select = held | grant;
    assign held_next = select & ~(input_valid & input_last);

    always @(posedge clk) begin
        if (!reset_n) begin
            priority_onehot <= 8'd1;
            held <= 8'd0;
            busy <= 1'b0;
        end else begin
            if (|grant) begin
                priority_onehot <= {grant[6:0], grant[7]};
            end
            held <= held_next;
            busy <= |held_next;
        end
    end

    assign reserve = |grant;

    // wait bound for two-place heads
    assign two_place_request = |(request & ~input_through);
    assign two_place_grant = |(grant & ~input_through);

    always @(*) begin
        withhold_next = withhold;
        if (!withhold) begin
            if (two_place_request & ~two_place_grant & (wait_count == 6'd31)) begin
                withhold_next = 1'b1;
            end
        end else if (two_place_grant | (wait_count == 6'd63)) begin
            withhold_next = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            withhold <= 1'b0;
            wait_count <= 6'd0;
            through_allowed <= 8'd0;
        end else begin
            withhold <= withhold_next;
            through_allowed <= input_through & {8{~withhold_next}};
            if (withhold_next != withhold) begin
                wait_count <= 6'd0;
            end else if (withhold) begin
                wait_count <= wait_count + 6'd1;
            end else if (two_place_grant) begin
                wait_count <= 6'd0;
            end else if (two_place_request) begin
                wait_count <= wait_count + 6'd1;
            end
        end
    end

endmodule
