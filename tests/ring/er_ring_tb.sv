`timescale 1ns/1ps
// Bridges joined on channel 0 into one escape ring, filled until every link is stopped.
// Besides delivery we check each receive path's places, the skid, and the stop rule on
// both sides of every link.
module er_ring_tb;
    parameter int BRIDGES = 2;
    localparam int PACKET_LIMIT = 96;
    localparam int SKID_DEPTH = 28;
    localparam int PLACES = 4;
    localparam int WINDOW = 11;
    localparam int HIGH_CYCLES = 11;
    localparam int REPORT_LIMIT = 5;

    // run control
    real    drain_bound_ns = 15000.0;
    real    stall_bound_ns = 2000.0;
    int     hops = 6;
    int     seed = 1;
    int     short_percent = 0;
    int     half_mask = 0;
    int     packet_count = 48;
    int     fill_cycles = 200;
    int     open_cycles = 400;

    // clocks and resets
    logic core_clk [BRIDGES];
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic rx_rst_n = 1'b0;
    real  core_half_ns [BRIDGES];
    real  core_phase_ns [BRIDGES];

    // seam wires of channel 0, link k runs from bridge k to bridge k+1
    wire        link_clk [BRIDGES];
    wire [63:0] link_data [BRIDGES];
    wire        link_valid [BRIDGES];
    wire        link_head [BRIDGES];
    wire        link_tail [BRIDGES];
    wire        link_stop [BRIDGES];
    logic       link_gate [BRIDGES];

    // mesh port 0 of each bridge
    logic [65:0] mi_flit [BRIDGES];
    logic        mi_valid [BRIDGES];
    wire         mi_ready [BRIDGES];
    wire  [65:0] mo_flit [BRIDGES];
    wire         mo_valid [BRIDGES];
    logic [7:0]  ring_in [BRIDGES];
    wire  [7:0]  ring_out [BRIDGES];

    // probes of channel 0 and receive input 0
    int          skid_now [BRIDGES];
    int          places_now [BRIDGES];
    bit          request_now [BRIDGES];
    int          free_now [BRIDGES];
    bit          hold_now [BRIDGES];
    bit          withhold_now [BRIDGES];
    bit          nine_now [BRIDGES];
    bit          clocks_ready = 1'b0;
    int          trace_ns = 0;

    // packets in each receive path by our own count, from the captured head to the top's take of the tail
    int          held [BRIDGES];
    int          error_count = 0;

    task automatic fail(string message);
        $display("RING SIM FAIL at %0.1f ns: %s", $realtime, message);
        error_count++;
    endtask

    // Each check shows its first few failures and counts the rest.
    localparam int CHECKS = 8;
    localparam int COUNT_BELOW_HELD = 0;
    localparam int COUNT_ABOVE_PLACES = 1;
    localparam int HELD_ABOVE_PLACES = 2;
    localparam int SKID_OVERFLOW = 3;
    localparam int PAUSE_IN_PACKET = 4;
    localparam int HEADS_IN_WINDOW = 5;
    localparam int SENDER_RULE = 6;
    localparam int REQUEST_RULE = 7;
    int          check_failures [CHECKS];
    string       check_name [CHECKS] = '{"place count below packets held", "place count above 4", "packets held above 4",
                                          "skid overflow", "sender paused inside a packet", "more than 2 heads in 11 cycles",
                                          "sender rule", "stop request rule"};

    task automatic check_fail(int check, string message);
        check_failures[check]++;
        if (check_failures[check] <= REPORT_LIMIT) fail(message);
        else error_count++;
    endtask

    for (genvar k = 0; k < BRIDGES; k++) begin : g_bridge
        localparam int UP = (k + BRIDGES - 1) % BRIDGES;
        wire [59:0]  scan_out;
        wire [287:0] pt_out;
        wire [63:0]  so_data [1:3];
        wire         so_valid [1:3];
        wire         so_head [1:3];
        wire         so_tail [1:3];
        wire         so_stop [1:3];
        wire         tx_clk [1:3];
        wire [65:0]  mo_other [1:3];
        wire         mo_other_valid [1:3];
        wire         mi_other_ready [1:3];

        // The gate stops our sender on top of our own so0_stop while the ring fills.
        blansko_er u_bridge (
            .core_clk(core_clk[k]), .ring_clk(ring_clk), .scan_clk(1'b0),
            .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
            .test_mode(1'b0), .scan_en(1'b0), .scan_in(60'd0), .scan_out(scan_out),
            .rx_clk0(link_clk[UP]), .rx_rst_n0(rx_rst_n),
            .si0_data(link_data[UP]), .si0_valid(link_valid[UP]), .si0_head(link_head[UP]), .si0_tail(link_tail[UP]),
            .si0_stop(link_stop[k] | link_gate[k]),
            .tx_clk0(link_clk[k]), .so0_data(link_data[k]), .so0_valid(link_valid[k]),
            .so0_head(link_head[k]), .so0_tail(link_tail[k]), .so0_stop(link_stop[UP]),
            .rx_clk1(core_clk[k]), .rx_rst_n1(rx_rst_n),
            .si1_data(64'd0), .si1_valid(1'b0), .si1_head(1'b0), .si1_tail(1'b0), .si1_stop(1'b0),
            .tx_clk1(tx_clk[1]), .so1_data(so_data[1]), .so1_valid(so_valid[1]),
            .so1_head(so_head[1]), .so1_tail(so_tail[1]), .so1_stop(so_stop[1]),
            .rx_clk2(core_clk[k]), .rx_rst_n2(rx_rst_n),
            .si2_data(64'd0), .si2_valid(1'b0), .si2_head(1'b0), .si2_tail(1'b0), .si2_stop(1'b0),
            .tx_clk2(tx_clk[2]), .so2_data(so_data[2]), .so2_valid(so_valid[2]),
            .so2_head(so_head[2]), .so2_tail(so_tail[2]), .so2_stop(so_stop[2]),
            .rx_clk3(core_clk[k]), .rx_rst_n3(rx_rst_n),
            .si3_data(64'd0), .si3_valid(1'b0), .si3_head(1'b0), .si3_tail(1'b0), .si3_stop(1'b0),
            .tx_clk3(tx_clk[3]), .so3_data(so_data[3]), .so3_valid(so_valid[3]),
            .so3_head(so_head[3]), .so3_tail(so_tail[3]), .so3_stop(so_stop[3]),
            .mi0_flit(mi_flit[k]), .mi0_valid(mi_valid[k]), .mi0_ready(mi_ready[k]),
            .mo0_flit(mo_flit[k]), .mo0_valid(mo_valid[k]), .mo0_ready(1'b1),
            .mi1_flit(66'd0), .mi1_valid(1'b0), .mi1_ready(mi_other_ready[1]),
            .mo1_flit(mo_other[1]), .mo1_valid(mo_other_valid[1]), .mo1_ready(1'b1),
            .mi2_flit(66'd0), .mi2_valid(1'b0), .mi2_ready(mi_other_ready[2]),
            .mo2_flit(mo_other[2]), .mo2_valid(mo_other_valid[2]), .mo2_ready(1'b1),
            .mi3_flit(66'd0), .mi3_valid(1'b0), .mi3_ready(mi_other_ready[3]),
            .mo3_flit(mo_other[3]), .mo3_valid(mo_other_valid[3]), .mo3_ready(1'b1),
            .ring_in(ring_in[k]), .ring_out(ring_out[k]),
            .pt_in(288'd0), .pt_out(pt_out)
        );

        // probes
        always @(*) begin
            skid_now[k] = $countones(u_bridge.u_ch0.u_skid.occupied);
            places_now[k] = u_bridge.u_ch0.u_skid.counted;
            request_now[k] = u_bridge.u_ch0.u_skid.request_q;
            free_now[k] = u_bridge.u_ch0.esc_free;
            hold_now[k] = u_bridge.u_rx0.hold_full;
            withhold_now[k] = u_bridge.u_arb0.withhold;
            nine_now[k] = u_bridge.u_rx0.present_nine;
        end

        initial begin
            core_clk[k] = 1'b0;
            wait (clocks_ready);
            #(core_phase_ns[k]);
            forever #(core_half_ns[k]) core_clk[k] = ~core_clk[k];
        end

        // Receive path checks, sampled mid-cycle. The skid counts a captured head at the
        // next rx_clk edge and sees a returned place 3 or 4 cycles after the top took the
        // tail, so its count may lag ours on a return but never on a head.
        initial held[k] = 0;

        always @(negedge u_bridge.u_ch0.rx_clock) begin
            if (u_bridge.u_ch0.receive_rx_reset_n) begin
                if (places_now[k] < held[k])
                    check_fail(COUNT_BELOW_HELD, $sformatf("bridge %0d: the skid counts %0d places with %0d packets in the receive path", k, places_now[k], held[k]));
                if (places_now[k] > PLACES)
                    check_fail(COUNT_ABOVE_PLACES, $sformatf("bridge %0d: the skid counts %0d places", k, places_now[k]));
                if (u_bridge.u_ch0.captured_valid && u_bridge.u_ch0.captured_flit[64]) begin
                    held[k]++;
                    if (held[k] > PLACES)
                        check_fail(HELD_ABOVE_PLACES, $sformatf("bridge %0d: %0d packets in the receive path", k, held[k]));
                end
                if (u_bridge.u_ch0.u_skid.push && !u_bridge.u_ch0.u_skid.pop && skid_now[k] == SKID_DEPTH)
                    check_fail(SKID_OVERFLOW, $sformatf("bridge %0d: flit written into a full skid", k));
            end
        end

        always @(negedge core_clk[k]) begin
            if (u_bridge.u_rx0.take && u_bridge.u_rx0.present_last && !u_bridge.u_rx0.completing)
                held[k]--;
        end

        // Sender checks on the seam flops, sampled mid-cycle. Inside a packet every flit
        // the escape stage offers must go out at the next edge, and no 11 transmit cycles
        // may carry more than 2 heads.
        bit          in_packet = 1'b0;
        bit          offered = 1'b0;
        bit [WINDOW-1:0] recent_heads = '0;

        always @(negedge u_bridge.u_ch0.tx_clock) begin
            if (u_bridge.u_ch0.tx_reset_n) begin
                if (offered && !link_valid[k])
                    check_fail(PAUSE_IN_PACKET, $sformatf("bridge %0d: the sender paused inside a packet", k));
                recent_heads = {recent_heads[WINDOW-2:0], link_valid[k] & link_head[k]};
                if ($countones(recent_heads) > 2)
                    check_fail(HEADS_IN_WINDOW, $sformatf("bridge %0d: %0d heads sent within %0d transmit cycles", k, $countones(recent_heads), WINDOW));
                if (link_valid[k] && link_head[k]) in_packet = !link_tail[k];
                else if (link_valid[k] && link_tail[k]) in_packet = 1'b0;
                offered = in_packet && u_bridge.u_ch0.escape_ready;
            end
        end

        // Rule 3 replayed beside the RTL. We sample mid-cycle, so a head seen on the seam
        // flops was decided on the synchronized stop that we sampled one cycle earlier.
        bit          sender_live = 1'b0;
        bit          stop_seen = 1'b1;
        int          low_cycles = 0;
        int          last_head_age = WINDOW;
        int          previous_head_age = WINDOW;

        always @(negedge u_bridge.u_ch0.tx_clock) begin
            int  low_now;
            bit  head_ok;
            bit  launched;
            if (sender_live) begin
                low_now = stop_seen ? 0 : (low_cycles < 6 ? low_cycles + 1 : 6);
                head_ok = !stop_seen && (last_head_age == WINDOW || (previous_head_age == WINDOW && low_now == 6));
                launched = link_valid[k] && link_head[k];
                if (launched && !head_ok)
                    check_fail(SENDER_RULE, $sformatf("bridge %0d: head sent against the sender rule (stop %0d, low %0d, heads %0d and %0d cycles ago)",
                                   k, stop_seen, low_now, last_head_age, previous_head_age));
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
            stop_seen = u_bridge.u_ch0.u_tx.far_stop_sync;
            sender_live = u_bridge.u_ch0.tx_reset_n;
        end

        // stop request from the place count
        bit          receiver_live = 1'b0;
        bit          request_was = 1'b1;
        int          high_count = 0;
        bit          pulse_running = 1'b0;

        always @(negedge u_bridge.u_ch0.rx_clock) begin
            bit expected;
            if (receiver_live) begin
                if (places_now[k] <= PLACES - 2) begin
                    expected = 1'b0;
                    high_count = 0;
                    pulse_running = 1'b0;
                end else if (places_now[k] == PLACES - 1 && (pulse_running || (request_was && high_count == HIGH_CYCLES))) begin
                    expected = 1'b0;
                    high_count = 0;
                    pulse_running = !pulse_running;
                end else begin
                    expected = 1'b1;
                    pulse_running = 1'b0;
                    high_count = !request_was ? 1 : (high_count < HIGH_CYCLES ? high_count + 1 : HIGH_CYCLES);
                end
                if (request_now[k] !== expected)
                    check_fail(REQUEST_RULE, $sformatf("bridge %0d: stop request %0d with %0d places counted, expected %0d", k, request_now[k], places_now[k], expected));
                request_was = request_now[k];
            end else begin
                request_was = 1'b1;
                high_count = 0;
                pulse_running = 1'b0;
            end
            receiver_live = u_bridge.u_ch0.receive_rx_reset_n;
        end
    end

    always #5.0 ring_clk = ~ring_clk;

    // packets: dx in 4:0, len in 10, endpoint 0, the packet number in 47:32 and its flit in 51:48
    bit          released = 1'b0;
    int          source_of [PACKET_LIMIT];
    int          length_of [PACKET_LIMIT];
    int          hops_of [PACKET_LIMIT];
    bit          delivered [PACKET_LIMIT];
    int          injected = 0;
    int          delivered_count = 0;
    real         last_move_ns = 0.0;
    real         last_delivery_ns = 0.0;

    function automatic logic [65:0] packet_flit(int number, int index);
        logic [63:0] data;
        data = 64'd0;
        data[47:32] = 16'(number);
        data[51:48] = 4'(index);
        if (index == 0) begin
            data[4:0] = 5'(hops_of[number]);
            data[10] = (length_of[number] == 9);
        end
        return {index == length_of[number] - 1, index == 0, data};
    endfunction

    // mesh sources, one flit per cycle while ready
    for (genvar k = 0; k < BRIDGES; k++) begin : g_source
        int current = -1;
        int index = 0;
        int next = k;

        initial begin
            mi_valid[k] = 1'b0;
            mi_flit[k] = 66'd0;
        end

        always @(negedge core_clk[k]) begin
            if (current >= 0 && mi_valid[k] && mi_ready[k]) begin
                index++;
                if (index == length_of[current]) begin
                    current = -1;
                    injected++;
                end
            end
            if (current < 0 && released && next < packet_count) begin
                current = next;
                next += BRIDGES;
                index = 0;
            end
            mi_valid[k] <= current >= 0;
            mi_flit[k] <= (current >= 0) ? packet_flit(current, index) : 66'd0;
        end
    end

    // mesh sinks: every packet arrives whole, once, at the bridge its hops lead to
    for (genvar k = 0; k < BRIDGES; k++) begin : g_sink
        int current = -1;
        int index = 0;

        always @(posedge core_clk[k]) begin
            logic [65:0] f;
            int number;
            logic [65:0] expected;
            if (mo_valid[k]) begin
                f = mo_flit[k];
                number = int'(f[47:32]);
                last_move_ns = $realtime;
                if (current < 0) begin
                    if (!f[64] || number >= packet_count) begin
                        fail($sformatf("bridge %0d: mesh output flit %h without a known head", k, f));
                    end else begin
                        current = number;
                        index = 0;
                        if (delivered[number])
                            fail($sformatf("bridge %0d: packet %0d delivered twice", k, number));
                        if ((source_of[number] + hops_of[number]) % BRIDGES != k)
                            fail($sformatf("bridge %0d: packet %0d from bridge %0d over %0d hops arrived here", k, number, source_of[number], hops_of[number]));
                    end
                end
                if (current >= 0) begin
                    expected = packet_flit(current, index);
                    if (index == 0) expected[4:0] = 5'd0;
                    if (f !== expected)
                        fail($sformatf("bridge %0d: packet %0d flit %0d is %h, expected %h", k, current, index, f, expected));
                    index++;
                    if (index == length_of[current]) begin
                        delivered[current] = 1'b1;
                        delivered_count++;
                        last_delivery_ns = $realtime;
                        current = -1;
                    end
                end
            end
        end
    end

    // seam activity, for the stall watch
    longint link_flits [BRIDGES];

    for (genvar k = 0; k < BRIDGES; k++) begin : g_seam_watch
        initial link_flits[k] = 0;

        always @(posedge link_clk[k]) begin
            if (link_valid[k]) begin
                last_move_ns = $realtime;
                link_flits[k]++;
            end
        end
    end

    initial begin
        void'($value$plusargs("trace=%d", trace_ns));
        if (trace_ns > 0) begin
            forever begin
                #(trace_ns);
                $write("%8.0f ns delivered %3d", $realtime, delivered_count);
                for (int k = 0; k < BRIDGES; k++)
                    $write(" | b%0d free %0d places %0d/%0d req %0d skid %2d held %0d/%0d wd %0d link %0d", k, free_now[k], places_now[k], held[k],
                           request_now[k], skid_now[k], hold_now[k], nine_now[k] ? 9 : 1, withhold_now[k], link_flits[k]);
                $write("\n");
            end
        end
    end

    // The case: every stop request high, every receive path counting 3 or 4 places, and one
    // free place or none left in the escape stages.
    int  case_hits = 0;
    int  full_hits = 0;
    real case_first_ns = -1.0;
    int  skid_max [BRIDGES];
    int  places_max [BRIDGES];
    int  free_min = 99;

    always @(negedge core_clk[0]) begin
        bit all_stopped;
        bit all_full;
        int free;
        if (core_rst_n) begin
            all_stopped = 1'b1;
            all_full = 1'b1;
            free = 0;
            for (int k = 0; k < BRIDGES; k++) begin
                if (skid_now[k] > skid_max[k]) skid_max[k] = skid_now[k];
                if (places_now[k] > places_max[k]) places_max[k] = places_now[k];
                if (places_now[k] < PLACES - 1 || !request_now[k]) all_stopped = 1'b0;
                if (places_now[k] < PLACES) all_full = 1'b0;
                free += free_now[k];
            end
            if (all_stopped && free < free_min) free_min = free;
            if (all_stopped && free <= 1) begin
                if (case_hits == 0) begin
                    case_first_ns = $realtime;
                    show_state("case first reached");
                end
                case_hits++;
                if (all_full) full_hits++;
            end
        end
    end

    task automatic show_state(string what);
        $display("%0.1f ns %s", $realtime, what);
        for (int k = 0; k < BRIDGES; k++)
            $display("  bridge %0d: esc_free %0d places %0d (packets %0d) stop request %0d so0_stop %0d skid %0d head held %0d of %0d flits",
                     k, free_now[k], places_now[k], held[k], request_now[k], link_stop[(k + BRIDGES - 1) % BRIDGES], skid_now[k],
                     hold_now[k], nine_now[k] ? 9 : 1);
        $display("  packets injected %0d delivered %0d", injected, delivered_count);
    endtask

    // register ring: class of receive input 0 is through; tables and seam keep their reset values
    task automatic ring_write(int k, logic [7:0] address, logic [7:0] data);
        ring_write_hop(k, 0, address, data);
    endtask

    task automatic ring_write_hop(int k, int hop, logic [7:0] address, logic [7:0] data);
        logic [7:0] frame [3];
        bit returned;
        frame[0] = 8'hC0 | 8'(hop);
        frame[1] = address;
        frame[2] = data;
        for (int i = 0; i < 3; i++) begin
            @(negedge ring_clk);
            ring_in[k] <= frame[i];
        end
        @(negedge ring_clk);
        ring_in[k] <= 8'h00;
        returned = 1'b0;
        for (int i = 0; i < 40 && !returned; i++) begin
            @(negedge ring_clk);
            if (ring_out[k] == 8'hE0) returned = 1'b1;
        end
        if (!returned) fail($sformatf("bridge %0d: ring write of %02h did not come back", k, address));
    endtask

    initial begin
        int number;
        real start_ns;
        real phase_ns;
        real half_period_ns;

        void'($value$plusargs("hops=%d", hops));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("short=%d", short_percent));
        void'($value$plusargs("drain=%f", drain_bound_ns));
        void'($value$plusargs("half=%d", half_mask));
        void'($value$plusargs("packets=%d", packet_count));
        void'($value$plusargs("fill=%d", fill_cycles));
        void'($value$plusargs("open=%d", open_cycles));
        if (packet_count > PACKET_LIMIT) packet_count = PACKET_LIMIT;
        void'($urandom(seed));
        for (int k = 0; k < BRIDGES; k++) begin
            core_half_ns[k] = 0.5;
            core_phase_ns[k] = 0.13 + 0.37 * k;
            link_gate[k] = 1'b1;
            ring_in[k] = 8'h00;
            skid_max[k] = 0;
            places_max[k] = 0;
        end
        if ($value$plusargs("phase=%f", phase_ns)) core_phase_ns[1] = phase_ns;
        if ($test$plusargs("drift")) core_half_ns[1] = 0.501;
        if ($value$plusargs("half_period=%f", half_period_ns)) core_half_ns[1] = half_period_ns;
        clocks_ready = 1'b1;

        // reset
        repeat (40) @(posedge ring_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        rx_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        for (int k = 0; k < BRIDGES; k++) ring_write(k, 8'h20, 8'h01);
        for (int k = 0; k < BRIDGES; k++) if (half_mask[k]) ring_write_hop(k, 1, 8'h00, 8'h01);

        // Bridge k sends packets k, k + BRIDGES and so on, each over hops or hops - 1 seams.
        for (number = 0; number < packet_count; number++) begin
            source_of[number] = number % BRIDGES;
            length_of[number] = ($urandom_range(99) < short_percent) ? 1 : 9;
            hops_of[number] = hops - $urandom_range(1);
        end
        released = 1'b1;

        // Fill with both links gated, so each stage takes two packets from its mesh port, then
        // open the links one after the other; each receiver's own stop then holds its sender.
        repeat (fill_cycles) @(posedge core_clk[0]);
        for (int k = 0; k < BRIDGES; k++) begin
            if (k > 0) repeat (open_cycles) @(posedge core_clk[0]);
            link_gate[k] = 1'b0;
            $display("%0.1f ns link %0d opened", $realtime, k);
        end
        start_ns = $realtime;

        // drain
        while (delivered_count < packet_count && $realtime - start_ns < drain_bound_ns && $realtime - last_move_ns < stall_bound_ns)
            @(posedge core_clk[0]);

        $display("packets %0d injected %0d delivered %0d, the last %0.0f ns after the last link opened", packet_count, injected, delivered_count,
                 last_delivery_ns - start_ns);
        $display("the case (every stop request high, every receive path at %0d or %0d places, at most one free place) held in %0d cycles, first at %0.1f ns, with every receive path at %0d in %0d; fewest free places with every link stopped %0d",
                 PLACES - 1, PLACES, case_hits, case_first_ns, PLACES, full_hits, free_min);
        for (int k = 0; k < BRIDGES; k++)
            $display("bridge %0d: most places counted %0d, largest skid occupancy %0d, flits over link %0d: %0d", k, places_max[k], skid_max[k], k, link_flits[k]);
        if (delivered_count < packet_count && $realtime - last_move_ns >= stall_bound_ns) begin
            show_state("ring stalled");
            fail($sformatf("%0d of %0d packets delivered; nothing moved on the ring for %0.0f ns", delivered_count, packet_count, $realtime - last_move_ns));
        end else if (delivered_count < packet_count) begin
            show_state("ring not drained");
            fail($sformatf("%0d of %0d packets delivered within %0.0f ns", delivered_count, packet_count, drain_bound_ns));
        end
        if (case_hits == 0 && !$test$plusargs("no_case")) fail("the ring never reached the case");
        for (int c = 0; c < CHECKS; c++)
            if (check_failures[c] > 0) $display("check failed %0d times: %s", check_failures[c], check_name[c]);
        if (error_count == 0) $display("RING SIM PASS");
        $finish;
    end

endmodule
