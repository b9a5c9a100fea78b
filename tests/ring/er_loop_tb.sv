`timescale 1ns/1ps
// One bridge with channels 0 and 1 joined into a loop, with the die's mesh between its ports.
module er_loop_tb;
    localparam int PACKET_LIMIT = 4096;
    localparam int SKID_DEPTH = 28;
    localparam int PLACES = 4;
    localparam int PATH_FLITS = 36;
    localparam int WINDOW = 11;
    localparam int HIGH_CYCLES = 11;
    localparam int REPORT_LIMIT = 5;

    // run control
    string  test_case = "mesh";
    real    drain_bound_ns = 150000.0;
    real    stall_bound_ns = 2000.0;
    int     seed = 1;
    int     packets_per_source = 200;
    int     nine_percent = 50;
    int     dx_most = 15;
    int     mesh_places = 7;
    int     mesh_fifo = 0;
    int     switch_limit = 80;

    // clocks and resets
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic rx_rst_n = 1'b0;

    always #0.5 core_clk = ~core_clk;
    always #5.0 ring_clk = ~ring_clk;

    // Channel n's seam outputs drive the other channel's inputs.
    wire        tx_clk [2];
    wire [63:0] so_data [2];
    wire        so_valid [2];
    wire        so_head [2];
    wire        so_tail [2];
    wire        so_stop [2];

    // mesh ports
    logic [65:0] mi_flit [4];
    logic        mi_valid [4];
    wire         mi_ready [4];
    wire  [65:0] mo_flit [4];
    wire         mo_valid [4];
    logic        mo_ready [4];
    logic [7:0]  ring_in = 8'h00;
    wire  [7:0]  ring_out;

    wire [59:0]  scan_out;
    wire [287:0] pt_out;
    wire         tx_clk_other [2:3];
    wire [63:0]  so_data_other [2:3];
    wire         so_valid_other [2:3];
    wire         so_head_other [2:3];
    wire         so_tail_other [2:3];
    wire         so_stop_other [2:3];

    blansko_er u_bridge (
        .core_clk(core_clk), .ring_clk(ring_clk), .scan_clk(1'b0),
        .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(60'd0), .scan_out(scan_out),
        .rx_clk0(tx_clk[1]), .rx_rst_n0(rx_rst_n),
        .si0_data(so_data[1]), .si0_valid(so_valid[1]), .si0_head(so_head[1]), .si0_tail(so_tail[1]),
        .si0_stop(so_stop[1]),
        .tx_clk0(tx_clk[0]), .so0_data(so_data[0]), .so0_valid(so_valid[0]),
        .so0_head(so_head[0]), .so0_tail(so_tail[0]), .so0_stop(so_stop[0]),
        .rx_clk1(tx_clk[0]), .rx_rst_n1(rx_rst_n),
        .si1_data(so_data[0]), .si1_valid(so_valid[0]), .si1_head(so_head[0]), .si1_tail(so_tail[0]),
        .si1_stop(so_stop[0]),
        .tx_clk1(tx_clk[1]), .so1_data(so_data[1]), .so1_valid(so_valid[1]),
        .so1_head(so_head[1]), .so1_tail(so_tail[1]), .so1_stop(so_stop[1]),
        .rx_clk2(core_clk), .rx_rst_n2(rx_rst_n),
        .si2_data(64'd0), .si2_valid(1'b0), .si2_head(1'b0), .si2_tail(1'b0), .si2_stop(1'b0),
        .tx_clk2(tx_clk_other[2]), .so2_data(so_data_other[2]), .so2_valid(so_valid_other[2]),
        .so2_head(so_head_other[2]), .so2_tail(so_tail_other[2]), .so2_stop(so_stop_other[2]),
        .rx_clk3(core_clk), .rx_rst_n3(rx_rst_n),
        .si3_data(64'd0), .si3_valid(1'b0), .si3_head(1'b0), .si3_tail(1'b0), .si3_stop(1'b0),
        .tx_clk3(tx_clk_other[3]), .so3_data(so_data_other[3]), .so3_valid(so_valid_other[3]),
        .so3_head(so_head_other[3]), .so3_tail(so_tail_other[3]), .so3_stop(so_stop_other[3]),
        .mi0_flit(mi_flit[0]), .mi0_valid(mi_valid[0]), .mi0_ready(mi_ready[0]),
        .mo0_flit(mo_flit[0]), .mo0_valid(mo_valid[0]), .mo0_ready(mo_ready[0]),
        .mi1_flit(mi_flit[1]), .mi1_valid(mi_valid[1]), .mi1_ready(mi_ready[1]),
        .mo1_flit(mo_flit[1]), .mo1_valid(mo_valid[1]), .mo1_ready(mo_ready[1]),
        .mi2_flit(mi_flit[2]), .mi2_valid(mi_valid[2]), .mi2_ready(mi_ready[2]),
        .mo2_flit(mo_flit[2]), .mo2_valid(mo_valid[2]), .mo2_ready(mo_ready[2]),
        .mi3_flit(mi_flit[3]), .mi3_valid(mi_valid[3]), .mi3_ready(mi_ready[3]),
        .mo3_flit(mo_flit[3]), .mo3_valid(mo_valid[3]), .mo3_ready(mo_ready[3]),
        .ring_in(ring_in), .ring_out(ring_out),
        .pt_in(288'd0), .pt_out(pt_out)
    );

    int error_count = 0;

    task automatic fail(string message);
        $display("RING SIM FAIL at %0.1f ns: %s", $realtime, message);
        error_count++;
    endtask

    // Each check shows its first few failures and counts the rest.
    localparam int CHECKS = 9;
    localparam int COUNT_BELOW_HELD = 0;
    localparam int COUNT_ABOVE_PLACES = 1;
    localparam int HELD_ABOVE_PLACES = 2;
    localparam int FLITS_ABOVE_PLACES = 3;
    localparam int PAUSE_IN_PACKET = 4;
    localparam int HEADS_IN_WINDOW = 5;
    localparam int SENDER_RULE = 6;
    localparam int REQUEST_RULE = 7;
    localparam int TRAFFIC = 8;
    int          check_failures [CHECKS];
    string       check_name [CHECKS] = '{"place count below packets held", "place count above 4", "packets held above 4",
                                          "flits held above 36", "sender paused inside a packet", "more than 2 heads in 11 cycles",
                                          "sender rule", "stop request rule", "packet traffic"};

    task automatic check_fail(int check, string message);
        check_failures[check]++;
        if (check_failures[check] <= REPORT_LIMIT) fail(message);
        else error_count++;
    endtask

    // probes of channel n and receive input n
    `define LOOP_PROBES(N) \
        assign rx_clock = u_bridge.u_ch``N.rx_clock; \
        assign rx_live = u_bridge.u_ch``N.receive_rx_reset_n; \
        assign tx_clock = u_bridge.u_ch``N.tx_clock; \
        assign tx_live = u_bridge.u_ch``N.tx_reset_n; \
        assign captured_valid = u_bridge.u_ch``N.captured_valid; \
        assign captured_head = u_bridge.u_ch``N.captured_flit[64]; \
        assign places_now = u_bridge.u_ch``N.u_skid.counted; \
        assign request_now = u_bridge.u_ch``N.u_skid.request_q; \
        assign skid_now = $countones(u_bridge.u_ch``N.u_skid.occupied); \
        assign free_now = u_bridge.u_ch``N.esc_free; \
        assign stop_synced = u_bridge.u_ch``N.u_tx.far_stop_sync; \
        assign escape_ready = u_bridge.u_ch``N.escape_ready; \
        assign pop_now = u_bridge.rxf_pop[N]; \
        assign take_tail = u_bridge.u_rx``N.take & u_bridge.u_rx``N.present_last & ~u_bridge.u_rx``N.completing;

    int          held [2];
    int          flits_held [2];
    int          places_max [2];
    int          flits_max [2];
    int          places_probe [2];
    bit          request_probe [2];
    int          skid_probe [2];
    int          free_probe [2];

    for (genvar n = 0; n < 2; n++) begin : g_channel
        wire       rx_clock;
        wire       rx_live;
        wire       tx_clock;
        wire       tx_live;
        wire       captured_valid;
        wire       captured_head;
        wire [2:0] places_now;
        wire       request_now;
        wire [5:0] skid_now;
        wire [1:0] free_now;
        wire       stop_synced;
        wire       escape_ready;
        wire       pop_now;
        wire       take_tail;

        if (n == 0) begin : g_probe
            `LOOP_PROBES(0)
        end else begin : g_probe
            `LOOP_PROBES(1)
        end

        always @(*) begin
            places_probe[n] = places_now;
            request_probe[n] = request_now;
            skid_probe[n] = skid_now;
            free_probe[n] = free_now;
        end

        // Receive path, sampled mid-cycle. Packets and flits are our own count, from the
        // capture to the top's take.
        initial begin
            held[n] = 0;
            flits_held[n] = 0;
            places_max[n] = 0;
            flits_max[n] = 0;
        end

        always @(negedge rx_clock) begin
            if (rx_live) begin
                if (places_now < held[n])
                    check_fail(COUNT_BELOW_HELD, $sformatf("channel %0d: the skid counts %0d places with %0d packets in the receive path", n, places_now, held[n]));
                if (places_now > PLACES)
                    check_fail(COUNT_ABOVE_PLACES, $sformatf("channel %0d: the skid counts %0d places", n, places_now));
                if (places_now > places_max[n]) places_max[n] = places_now;
                if (captured_valid) begin
                    flits_held[n]++;
                    if (flits_held[n] > flits_max[n]) flits_max[n] = flits_held[n];
                    if (flits_held[n] > PATH_FLITS)
                        check_fail(FLITS_ABOVE_PLACES, $sformatf("channel %0d: %0d flits in the receive path", n, flits_held[n]));
                end
                if (captured_valid && captured_head) begin
                    held[n]++;
                    if (held[n] > PLACES)
                        check_fail(HELD_ABOVE_PLACES, $sformatf("channel %0d: %0d packets in the receive path", n, held[n]));
                end
            end
        end

        always @(negedge core_clk) begin
            if (pop_now) flits_held[n]--;
            if (take_tail) held[n]--;
        end

        // Sender checks on the seam flops, sampled mid-cycle, as on the ring.
        bit          in_packet = 1'b0;
        bit          offered = 1'b0;
        bit [WINDOW-1:0] recent_heads = '0;

        always @(negedge tx_clock) begin
            if (tx_live) begin
                if (offered && !so_valid[n])
                    check_fail(PAUSE_IN_PACKET, $sformatf("channel %0d: the sender paused inside a packet", n));
                recent_heads = {recent_heads[WINDOW-2:0], so_valid[n] & so_head[n]};
                if ($countones(recent_heads) > 2)
                    check_fail(HEADS_IN_WINDOW, $sformatf("channel %0d: %0d heads sent within %0d transmit cycles", n, $countones(recent_heads), WINDOW));
                if (so_valid[n] && so_head[n]) in_packet = !so_tail[n];
                else if (so_valid[n] && so_tail[n]) in_packet = 1'b0;
                offered = in_packet && escape_ready;
            end
        end

        // the sender rule, replayed on the stop that the sender saw a cycle earlier
        bit          sender_live = 1'b0;
        bit          stop_seen = 1'b1;
        int          low_cycles = 0;
        int          last_head_age = WINDOW;
        int          previous_head_age = WINDOW;

        always @(negedge tx_clock) begin
            int  low_now;
            bit  head_ok;
            bit  launched;
            if (sender_live) begin
                low_now = stop_seen ? 0 : (low_cycles < 6 ? low_cycles + 1 : 6);
                head_ok = !stop_seen && (last_head_age == WINDOW || (previous_head_age == WINDOW && low_now == 6));
                launched = so_valid[n] && so_head[n];
                if (launched && !head_ok)
                    check_fail(SENDER_RULE, $sformatf("channel %0d: head sent against the sender rule (stop %0d, low %0d, heads %0d and %0d cycles ago)",
                                   n, stop_seen, low_now, last_head_age, previous_head_age));
                low_cycles = low_now;
                if (launched) begin
                    previous_head_age = last_head_age < WINDOW ? last_head_age + 1 : WINDOW;
                    last_head_age = 0;
                end else begin
                    last_head_age = last_head_age < WINDOW ? last_head_age + 1 : WINDOW;
                    previous_head_age = previous_head_age < WINDOW ? previous_head_age + 1 : WINDOW;
                end
            end else begin
                low_cycles = 0;
                last_head_age = WINDOW;
                previous_head_age = WINDOW;
            end
            stop_seen = stop_synced;
            sender_live = tx_live;
        end

        // stop request from the place count
        bit          receiver_live = 1'b0;
        bit          request_was = 1'b1;
        int          high_count = 0;
        bit          pulse_running = 1'b0;

        always @(negedge rx_clock) begin
            bit expected;
            if (receiver_live) begin
                if (places_now <= PLACES - 2) begin
                    expected = 1'b0;
                    high_count = 0;
                    pulse_running = 1'b0;
                end else if (places_now == PLACES - 1 && (pulse_running || (request_was && high_count == HIGH_CYCLES))) begin
                    expected = 1'b0;
                    high_count = 0;
                    pulse_running = !pulse_running;
                end else begin
                    expected = 1'b1;
                    pulse_running = 1'b0;
                    high_count = !request_was ? 1 : (high_count < HIGH_CYCLES ? high_count + 1 : HIGH_CYCLES);
                end
                if (request_now !== expected)
                    check_fail(REQUEST_RULE, $sformatf("channel %0d: stop request %0d with %0d places counted, expected %0d", n, request_now, places_now, expected));
                request_was = request_now;
            end else begin
                request_was = 1'b1;
                high_count = 0;
                pulse_running = 1'b0;
            end
            receiver_live = rx_live;
        end
    end

    // Packets: dx in 4:0, dy 0, len in 10, ep in 12:11, the source in 31:30, the packet
    // number in 47:32 and its flit in 51:48. Every seam crossing steps dx down by one, and
    // the receive input that sees dx reach 0 sends the packet out on mesh port ep. Channels
    // alternate along the loop, so ep is the receive input of the last crossing, and the
    // packet leaves by the ejection queue that the loop passes through anyway.
    bit          released = 1'b0;
    int          source_of [PACKET_LIMIT];
    int          length_of [PACKET_LIMIT];
    int          dx_of [PACKET_LIMIT];
    int          ep_of [PACKET_LIMIT];
    int          dx_left [PACKET_LIMIT];
    bit          entered [PACKET_LIMIT];
    bit          delivered [PACKET_LIMIT];
    int          packet_count = 0;
    int          entered_count = 0;
    int          delivered_count = 0;
    int          crossings = 0;
    real         last_move_ns = 0.0;
    real         last_delivery_ns = 0.0;

    function automatic logic [65:0] packet_flit(int number, int index, int dx);
        logic [63:0] data;
        data = 64'd0;
        data[31:30] = 2'(source_of[number]);
        data[47:32] = 16'(number);
        data[51:48] = 4'(index);
        if (index == 0) begin
            data[4:0] = 5'(dx);
            data[10] = (length_of[number] == 9);
            data[12:11] = 2'(ep_of[number]);
        end
        return {index == length_of[number] - 1, index == 0, data};
    endfunction

    // mesh sources on ports 0 and 1, one flit per cycle while ready
    for (genvar p = 0; p < 2; p++) begin : g_source
        int  current = -1;
        int  index = 0;
        int  next = p;
        bit  taking = 1'b0;

        always @(negedge core_clk) begin
            if (taking) begin
                last_move_ns = $realtime;
                if (index == 0) begin
                    entered[current] = 1'b1;
                    entered_count++;
                end
                index++;
                if (index == length_of[current]) current = -1;
            end
            if (current < 0 && released && next < packet_count) begin
                current = next;
                next += 2;
                index = 0;
            end
            mi_valid[p] <= current >= 0;
            mi_flit[p] <= (current >= 0) ? packet_flit(current, index, dx_of[current]) : 66'd0;
            taking = current >= 0 && mi_ready[p];
        end
    end

    // The die's mesh from port 0 to mesh input 3 and from port 1 to mesh input 2. A head
    // is taken only into a free place of 9 flits, held until the tail has gone into the
    // mesh input, and a packet is offered only once it is whole, so its flits go back to
    // back. With no places the port is wired to the mesh input, and with mesh_fifo set
    // the path is a plain flit FIFO of that depth instead. Packets whose dx has reached 0
    // leave for their endpoint and take no place.
    bit          direct;
    int          path_used [2];
    int          path_whole [2];
    int          path_most [2];

    for (genvar p = 0; p < 2; p++) begin : g_mesh
        localparam int TARGET = 3 - p;
        logic [65:0] path [$];
        int          path_lengths [$];
        int          intake_number = -1;
        int          intake_index = 0;
        bit          intake_local = 1'b0;
        bit          intake_taking = 1'b0;
        logic [65:0] intake_flit;
        int          offer_index = 0;
        bit          offer_taking = 1'b0;

        initial begin
            path_used[p] = 0;
            path_whole[p] = 0;
            path_most[p] = 0;
            mi_valid[TARGET] = 1'b0;
            mi_flit[TARGET] = 66'd0;
            mo_ready[p] = 1'b0;
        end

        always @(negedge core_clk) begin
            logic [65:0] f;
            logic [65:0] expected;
            int          number;
            bit          free;
            bit          passing;

            // a flit taken from moP at the last edge
            if (intake_taking) begin
                f = intake_flit;
                number = int'(f[47:32]);
                last_move_ns = $realtime;
                if (intake_number < 0) begin
                    if (!f[64] || number >= packet_count || !entered[number]) begin
                        check_fail(TRAFFIC, $sformatf("port %0d: mesh output flit %h without a known head", p, f));
                    end else begin
                        intake_number = number;
                        intake_index = 0;
                        intake_local = f[4:0] == 5'd0;
                        if (delivered[number])
                            check_fail(TRAFFIC, $sformatf("port %0d: packet %0d delivered twice", p, number));
                        else if (int'(f[4:0]) != dx_left[number])
                            check_fail(TRAFFIC, $sformatf("port %0d: packet %0d left with dx %0d after %0d of %0d crossings",
                                                          p, number, f[4:0], dx_of[number] - dx_left[number], dx_of[number]));
                        else if (intake_local && ep_of[number] != p)
                            check_fail(TRAFFIC, $sformatf("port %0d: packet %0d for endpoint %0d left here", p, number, ep_of[number]));
                        else if (!intake_local && test_case != "mesh")
                            check_fail(TRAFFIC, $sformatf("port %0d: packet %0d left with dx %0d", p, number, f[4:0]));
                        if (!intake_local && !mesh_fifo && !direct) path_used[p]++;
                    end
                end
                if (intake_number >= 0) begin
                    expected = packet_flit(intake_number, intake_index, int'(f[4:0]));
                    if (f !== expected)
                        check_fail(TRAFFIC, $sformatf("port %0d: packet %0d flit %0d is %h, expected %h", p, intake_number, intake_index, f, expected));
                    if (!intake_local && !direct) path.push_back(f);
                    intake_index++;
                    if (intake_index == length_of[intake_number]) begin
                        if (intake_local) begin
                            delivered[intake_number] = 1'b1;
                            delivered_count++;
                            order_check(intake_number);
                            last_delivery_ns = $realtime;
                        end else if (!direct) begin
                            path_lengths.push_back(length_of[intake_number]);
                            path_whole[p]++;
                        end
                        intake_number = -1;
                    end
                end
            end

            // a flit taken by miP at the last edge
            if (offer_taking) begin
                void'(path.pop_front());
                last_move_ns = $realtime;
                offer_index++;
                if (offer_index == path_lengths[0]) begin
                    void'(path_lengths.pop_front());
                    path_whole[p]--;
                    if (!mesh_fifo) path_used[p]--;
                    offer_index = 0;
                end
            end
            if (path_used[p] > path_most[p]) path_most[p] = path_used[p];

            // intake for the next edge
            if (intake_number >= 0) free = 1'b1;
            else if (mo_valid[p] && mo_flit[p][64] && mo_flit[p][4:0] == 5'd0) free = 1'b1;
            else if (mesh_fifo) free = path.size() < mesh_fifo;
            else free = path_used[p] < mesh_places;
            passing = direct && !(intake_number >= 0 ? intake_local : mo_flit[p][4:0] == 5'd0);
            if (passing) free = mi_ready[TARGET];
            mo_ready[p] <= free;
            intake_taking = free && mo_valid[p];
            intake_flit = mo_flit[p];

            // offer for the next edge
            if (passing) begin
                mi_valid[TARGET] <= mo_valid[p];
                mi_flit[TARGET] <= mo_valid[p] ? mo_flit[p] : 66'd0;
                offer_taking = 1'b0;
            end else if (path_whole[p] > 0 || offer_index > 0) begin
                mi_valid[TARGET] <= 1'b1;
                mi_flit[TARGET] <= path[0];
                offer_taking = mi_ready[TARGET];
            end else begin
                mi_valid[TARGET] <= 1'b0;
                mi_flit[TARGET] <= 66'd0;
                offer_taking = 1'b0;
            end
        end
    end

    // nothing leaves on ports 2 and 3
    for (genvar p = 2; p < 4; p++) begin : g_idle_port
        initial mo_ready[p] = 1'b1;

        always @(posedge core_clk)
            if (mo_valid[p]) check_fail(TRAFFIC, $sformatf("port %0d: mesh output flit %h", p, mo_flit[p]));
    end

    // Seam watch. Every head that crosses is the next hop of a packet in the loop, and every
    // flit of it follows whole and in order.
    longint link_flits [2];

    for (genvar n = 0; n < 2; n++) begin : g_seam
        int current = -1;
        int index = 0;
        int dx = 0;

        initial link_flits[n] = 0;

        always @(posedge tx_clk[n]) begin
            logic [65:0] f;
            logic [65:0] expected;
            int          number;
            if (so_valid[n]) begin
                last_move_ns = $realtime;
                link_flits[n]++;
                f = {so_tail[n], so_head[n], so_data[n]};
                number = int'(f[47:32]);
                if (current < 0) begin
                    if (!f[64]) begin
                        if (f[63:0] != 64'd0) check_fail(TRAFFIC, $sformatf("channel %0d: seam flit %h outside a packet", n, f));
                    end else if (number >= packet_count || !entered[number] || delivered[number] || dx_left[number] <= 0) begin
                        check_fail(TRAFFIC, $sformatf("channel %0d: seam head %h of no packet in the loop", n, f));
                    end else if (int'(f[4:0]) != dx_left[number] - 1) begin
                        check_fail(TRAFFIC, $sformatf("channel %0d: packet %0d crossed with dx %0d, expected %0d", n, number, f[4:0], dx_left[number] - 1));
                    end else begin
                        current = number;
                        index = 0;
                        dx = dx_left[number] - 1;
                        dx_left[number] = dx;
                        crossings++;
                    end
                end
                if (current >= 0) begin
                    expected = packet_flit(current, index, dx);
                    if (f !== expected)
                        check_fail(TRAFFIC, $sformatf("channel %0d: packet %0d flit %0d crossed as %h, expected %h", n, current, index, f, expected));
                    index++;
                    if (index == length_of[current]) current = -1;
                end
            end
        end
    end

    // Packets of one source and one destination must arrive in the order they entered.
    int last_delivered [256];

    initial for (int key = 0; key < 256; key++) last_delivered[key] = -1;

    task automatic order_check(int number);
        int key;
        key = source_of[number] * 128 + dx_of[number] * 4 + ep_of[number];
        if (last_delivered[key] > number)
            check_fail(TRAFFIC, $sformatf("packet %0d delivered after packet %0d of the same source and destination", number, last_delivered[key]));
        last_delivered[key] = number;
    endtask

    // register ring
    task automatic ring_access(bit write, int hop, logic [7:0] address, logic [7:0] data, output logic [7:0] value);
        logic [7:0] frame [3];
        int step;
        frame[0] = {1'b1, write, 1'b0, 5'(hop)};
        frame[1] = address;
        frame[2] = data;
        for (int i = 0; i < 3; i++) begin
            @(negedge ring_clk);
            ring_in <= frame[i];
        end
        @(negedge ring_clk);
        ring_in <= 8'h00;
        step = 0;
        value = 8'h00;
        for (int i = 0; i < 60 && step < 3; i++) begin
            @(negedge ring_clk);
            if (step == 0 && ring_out == {1'b1, write, 1'b1, 5'd0}) step = 1;
            else if (step == 1) step = 2;
            else if (step == 2) begin
                value = ring_out;
                step = 3;
            end
        end
        if (step < 3) fail($sformatf("ring access to node %0d address %02h did not come back", hop, address));
    endtask

    task automatic ring_write(int hop, logic [7:0] address, logic [7:0] data);
        logic [7:0] value;
        ring_access(1'b1, hop, address, data, value);
    endtask

    task automatic route_all(int input_number, int output_number);
        for (int direction = 0; direction < 4; direction++)
            ring_write(0, 8'(input_number * 4 + direction), 8'(output_number));
    endtask

    // rate switches of channel 0
    int  switches = 0;
    bit  switching = 1'b0;

    task automatic switch_rates();
        logic [7:0] status;
        int rate;
        rate = 0;
        while (switching && switches < switch_limit) begin
            repeat ($urandom_range(400, 100)) @(posedge core_clk);
            if (!switching) break;
            rate = 1 - rate;
            ring_write(1, 8'h00, 8'(rate));
            switches++;
            status = 8'h02;
            for (int poll = 0; poll < 20 && status[1]; poll++) ring_access(1'b0, 1, 8'h01, 8'h00, status);
            if (status[1]) fail("channel 0: rate switch still in progress");
            if (status[0] != rate) fail($sformatf("channel 0: status %02h after a switch to rate %0d", status, rate));
        end

        // The divider flop clocks the half-rate transmit domain, so in simulation its edges
        // come after the core flops of the same edge, and a head written into an empty
        // escape stage at that edge can be half taken. We drain at full rate to keep the
        // emptying loop away from that race.
        if (switching) begin
            ring_write(1, 8'h00, 8'h00);
            ring_write(2, 8'h00, 8'h00);
            $display("%0.1f ns both channels at full rate after %0d switches", $realtime, switches);
        end
    endtask

    task automatic show_state(string what);
        $display("%0.1f ns %s", $realtime, what);
        for (int n = 0; n < 2; n++)
            $display("  channel %0d: so_stop %0d esc_free %0d places %0d (packets %0d, flits %0d) stop request %0d skid %0d flits over the seam %0d",
                     n, so_stop[n], free_probe[n], places_probe[n], held[n], flits_held[n], request_probe[n], skid_probe[n], link_flits[n]);
        for (int p = 0; p < 4; p++)
            $display("  port %0d: mi_ready %0d mi_valid %0d mo_valid %0d mo_ready %0d", p, mi_ready[p], mi_valid[p], mo_valid[p], mo_ready[p]);
        for (int p = 0; p < 2; p++)
            $display("  mesh path %0d: places used %0d, whole packets %0d", p, path_used[p], path_whole[p]);
        $display("  packets %0d entered %0d delivered %0d, inside %0d, switches %0d", packet_count, entered_count, delivered_count,
                 entered_count - delivered_count, switches);
    endtask

    initial begin
        int  trace_ns;
        real start_ns;

        void'($value$plusargs("case=%s", test_case));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("packets=%d", packets_per_source));
        void'($value$plusargs("nine=%d", nine_percent));
        void'($value$plusargs("dx_most=%d", dx_most));
        void'($value$plusargs("places=%d", mesh_places));
        void'($value$plusargs("fifo=%d", mesh_fifo));
        void'($value$plusargs("switches=%d", switch_limit));
        void'($value$plusargs("drain=%f", drain_bound_ns));
        if (test_case != "mesh" && test_case != "switch") begin
            fail($sformatf("unknown case %s", test_case));
            $finish;
        end
        if (test_case == "switch" && !$test$plusargs("nine=")) nine_percent = 0;
        if (test_case == "switch" && !$test$plusargs("packets=")) packets_per_source = 120;
        if (test_case == "switch" && !$test$plusargs("drain=")) drain_bound_ns = 200000.0;
        direct = mesh_places == 0 && mesh_fifo == 0;
        packet_count = 2 * packets_per_source;
        if (packet_count > PACKET_LIMIT) packet_count = PACKET_LIMIT;
        void'($urandom(seed));

        // Source p sends packets p, p + 2 and so on. Nine-flit packets are spread evenly.
        for (int number = 0; number < packet_count; number++) begin
            int order;
            order = number / 2;
            source_of[number] = number % 2;
            length_of[number] = ((order + 1) * nine_percent / 100 > order * nine_percent / 100) ? 9 : 1;
            dx_of[number] = $urandom_range(dx_most, 1);
            ep_of[number] = (source_of[number] + dx_of[number]) % 2;
            dx_left[number] = dx_of[number];
        end

        if ($value$plusargs("trace=%d", trace_ns)) begin
            fork
                forever begin
                    #(trace_ns);
                    $write("%8.0f ns delivered %4d inside %4d switches %3d", $realtime, delivered_count, entered_count - delivered_count, switches);
                    for (int n = 0; n < 2; n++)
                        $write(" | ch%0d places %0d/%0d stop %0d free %0d", n, places_probe[n], held[n], so_stop[n], free_probe[n]);
                    for (int p = 0; p < 2; p++)
                        $write(" | path%0d %0d", p, path_used[p]);
                    $write("\n");
                end
            join_none
        end

        // reset
        repeat (40) @(posedge ring_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        rx_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);

        // Mesh inputs 0 and 1 enter the loop on channels 0 and 1. In the mesh case every hop
        // goes out through the die's mesh and back in on mesh inputs 3 and 2, and in the
        // switch case the receive inputs turn packets straight round. Tables that route to
        // output 0 keep their reset value, which saves simulated time on the register ring.
        route_all(5, 1);
        ring_write(0, 8'h20, 8'h01);
        ring_write(0, 8'h21, 8'h01);
        if (test_case == "mesh") begin
            route_all(0, 4);
            route_all(1, 5);
            route_all(6, 1);
            ring_write(0, 8'h26, 8'h01);
            ring_write(0, 8'h27, 8'h01);
        end else begin
            route_all(1, 1);
            ring_write(2, 8'h00, 8'h01);
        end
        released = 1'b1;
        start_ns = $realtime;
        last_move_ns = $realtime;

        if (test_case == "switch") begin
            switching = 1'b1;
            fork
                switch_rates();
            join_none
        end

        while (delivered_count < packet_count && $realtime - start_ns < drain_bound_ns && $realtime - last_move_ns < stall_bound_ns)
            @(posedge core_clk);
        switching = 1'b0;

        $display("packets %0d entered %0d delivered %0d, the last at %0.0f ns, %0d seam crossings, %0d rate switches",
                 packet_count, entered_count, delivered_count, last_delivery_ns - start_ns, crossings, switches);
        for (int n = 0; n < 2; n++)
            $display("channel %0d: most places counted %0d, most flits in the receive path %0d, flits over the seam %0d",
                     n, places_max[n], flits_max[n], link_flits[n]);
        if (test_case == "mesh")
            for (int p = 0; p < 2; p++)
                $display("mesh path %0d: most places used %0d of %0d", p, path_most[p], mesh_fifo ? 0 : mesh_places);
        if (delivered_count < packet_count && $realtime - last_move_ns >= stall_bound_ns) begin
            show_state("loop stalled");
            fail($sformatf("%0d of %0d packets delivered; nothing moved on the loop for %0.0f ns", delivered_count, packet_count, $realtime - last_move_ns));
        end else if (delivered_count < packet_count) begin
            show_state("loop not drained");
            fail($sformatf("%0d of %0d packets delivered within %0.0f ns", delivered_count, packet_count, drain_bound_ns));
        end
        for (int c = 0; c < CHECKS; c++)
            if (check_failures[c] > 0) $display("check failed %0d times: %s", check_failures[c], check_name[c]);
        if (error_count == 0) $display("RING SIM PASS");
        $finish;
    end

endmodule
