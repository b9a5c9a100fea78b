`timescale 1ns/1ps
// Self-checking bench of blansko_er, one run for each +test name
module blansko_er_tb;
    import er_tb_pkg::*;
    import er_ref_model::*;

    localparam int XP = 0;
    localparam int XM = 1;
    localparam int YP = 2;
    localparam int YM = 3;

    // clocks and static pins
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic rx_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic rx_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [59:0] scan_in = 60'd0;
    wire  [59:0] scan_out;
    logic [287:0] pt_in = 288'd0;
    wire  [287:0] pt_out;
    logic [7:0] ring_in;
    wire  [7:0] ring_out;

    // seam and mesh wires
    logic [63:0] si_data [4];
    logic        si_valid [4];
    logic        si_head [4];
    logic        si_tail [4];
    logic        si_stop [4];
    wire  [63:0] so_data [4];
    wire         so_valid [4];
    wire         so_head [4];
    wire         so_tail [4];
    wire         so_stop [4];
    wire         tx_clk [4];
    logic [65:0] mi_flit [4];
    logic        mi_valid [4];
    wire         mi_ready [4];
    wire  [65:0] mo_flit [4];
    wire         mo_valid [4];
    logic        mo_ready [4];

    // tester on channel 0's seam inputs in test mode
    bit          tester_on = 1'b0;
    logic        tester_valid = 1'b0;
    flit_t       tester_flit = '0;

    blansko_er dut (
        .si0_data(tester_on ? tester_flit.data : si_data[0]), .si0_valid(tester_on ? tester_valid : si_valid[0]),
        .si0_head(tester_on ? tester_flit.head : si_head[0]), .si0_tail(tester_on ? tester_flit.tail : si_tail[0]), .si0_stop(si_stop[0]),
        .si1_data(si_data[1]), .si1_valid(si_valid[1]), .si1_head(si_head[1]), .si1_tail(si_tail[1]), .si1_stop(si_stop[1]),
        .si2_data(si_data[2]), .si2_valid(si_valid[2]), .si2_head(si_head[2]), .si2_tail(si_tail[2]), .si2_stop(si_stop[2]),
        .si3_data(si_data[3]), .si3_valid(si_valid[3]), .si3_head(si_head[3]), .si3_tail(si_tail[3]), .si3_stop(si_stop[3]),
        .rx_clk0(rx_clk[0]), .rx_clk1(rx_clk[1]), .rx_clk2(rx_clk[2]), .rx_clk3(rx_clk[3]),
        .rx_rst_n0(rx_rst_n[0]), .rx_rst_n1(rx_rst_n[1]), .rx_rst_n2(rx_rst_n[2]), .rx_rst_n3(rx_rst_n[3]),
        .so0_data(so_data[0]), .so0_valid(so_valid[0]), .so0_head(so_head[0]), .so0_tail(so_tail[0]), .so0_stop(so_stop[0]),
        .so1_data(so_data[1]), .so1_valid(so_valid[1]), .so1_head(so_head[1]), .so1_tail(so_tail[1]), .so1_stop(so_stop[1]),
        .so2_data(so_data[2]), .so2_valid(so_valid[2]), .so2_head(so_head[2]), .so2_tail(so_tail[2]), .so2_stop(so_stop[2]),
        .so3_data(so_data[3]), .so3_valid(so_valid[3]), .so3_head(so_head[3]), .so3_tail(so_tail[3]), .so3_stop(so_stop[3]),
        .tx_clk0(tx_clk[0]), .tx_clk1(tx_clk[1]), .tx_clk2(tx_clk[2]), .tx_clk3(tx_clk[3]),
        .mi0_flit(mi_flit[0]), .mi0_valid(mi_valid[0]), .mi0_ready(mi_ready[0]),
        .mi1_flit(mi_flit[1]), .mi1_valid(mi_valid[1]), .mi1_ready(mi_ready[1]),
        .mi2_flit(mi_flit[2]), .mi2_valid(mi_valid[2]), .mi2_ready(mi_ready[2]),
        .mi3_flit(mi_flit[3]), .mi3_valid(mi_valid[3]), .mi3_ready(mi_ready[3]),
        .mo0_flit(mo_flit[0]), .mo0_valid(mo_valid[0]), .mo0_ready(mo_ready[0]),
        .mo1_flit(mo_flit[1]), .mo1_valid(mo_valid[1]), .mo1_ready(mo_ready[1]),
        .mo2_flit(mo_flit[2]), .mo2_valid(mo_valid[2]), .mo2_ready(mo_ready[2]),
        .mo3_flit(mo_flit[3]), .mo3_valid(mo_valid[3]), .mo3_ready(mo_ready[3]),
        .ring_in(ring_in), .ring_out(ring_out),
        .pt_in(pt_in), .pt_out(pt_out),
        .core_clk(core_clk), .ring_clk(ring_clk), .scan_clk(scan_clk),
        .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
        .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    // agents
    for (genvar n = 0; n < 4; n++) begin : g_channel
        er_far_link #(.CHANNEL(n)) u_far (
            .rx_clk(rx_clk[n]),
            .si_data(si_data[n]), .si_valid(si_valid[n]), .si_head(si_head[n]), .si_tail(si_tail[n]), .si_stop(si_stop[n]),
            .tx_clk(tx_clk[n]),
            .so_data(so_data[n]), .so_valid(so_valid[n]), .so_head(so_head[n]), .so_tail(so_tail[n]), .so_stop(so_stop[n])
        );
        er_mesh_port #(.PORT(n)) u_mesh (
            .core_clk(core_clk),
            .mi_flit(mi_flit[n]), .mi_valid(mi_valid[n]), .mi_ready(mi_ready[n]),
            .mo_flit(mo_flit[n]), .mo_valid(mo_valid[n]), .mo_ready(mo_ready[n])
        );
    end

    er_ring_host u_ring (
        .ring_clk(ring_clk),
        .ring_in(ring_in),
        .ring_out(ring_out)
    );

    // run control
    string  test_name = "workload";
    real    watchdog_ns = 60000.0;
    longint core_cycles = 0;
    bit     clocks_started = 1'b0;
    real    rx_phase_ns [4] = '{0.21, 0.47, 0.73, 0.09};
    int     rate_register [4] = '{0, 0, 0, 0};
    int     rate_generation [4] = '{0, 0, 0, 0};

    always @(posedge core_clk) core_cycles++;

    // clock generators
    initial begin
        wait (clocks_started);
        forever #(er_tb_pkg::core_period_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        wait (clocks_started);
        #2.3;
        forever #5.0 ring_clk = ~ring_clk;
    end

    initial begin
        wait (clocks_started);
        forever begin
            #5.0;
            scan_clk = scan_running ? ~scan_clk : 1'b0;
        end
    end

    for (genvar n = 0; n < 4; n++) begin : g_rx_clock
        initial begin
            wait (clocks_started);
            #(rx_phase_ns[n]);
            forever begin
                #(er_tb_pkg::rx_half_ns[n]);
                rx_clk[n] = ~rx_clk[n];
            end
        end
    end

    initial begin
        forever begin
            #1000.0;
            if ($realtime > watchdog_ns) begin
                bench_fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
                $finish;
            end
        end
    end

    // levels that hold in every cycle
    always @(negedge core_clk) begin
        for (int n = 0; n < 4; n++) begin
            if (core_reset_settled && (so_valid[n] || !so_stop[n]))
                bench_fail($sformatf("so%0d_valid %0d so%0d_stop %0d during core reset", n, so_valid[n], n, so_stop[n]));
            if (rx_reset_settled[n] && !so_stop[n])
                bench_fail($sformatf("so%0d_stop low during rx_rst_n%0d", n, n));
            if (test_mode_settled && (so_valid[n] || !so_stop[n] || tx_clk[n]))
                bench_fail($sformatf("so%0d_valid %0d so%0d_stop %0d tx_clk%0d %0d in test_mode", n, so_valid[n], n, so_stop[n], n, tx_clk[n]));
        end
    end

    // pass-through check
    logic [287:0] pt_history [2];
    int           pt_primed = 0;
    bit           pt_mode = 1'b0;

    task automatic pt_step();
        logic [287:0] value;
        if (pt_primed >= 2 && pt_out !== pt_history[1])
            bench_fail($sformatf("pt_out differs from pt_in two cycles earlier (bits %072h)", pt_out ^ pt_history[1]));
        value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        pt_history[1] = pt_history[0];
        pt_history[0] = value;
        pt_in <= value;
        pt_primed++;
    endtask

    always @(negedge core_clk) begin
        if (pt_mode != test_mode) begin
            pt_mode = test_mode;
            pt_primed = 0;
        end
        if (!test_mode) pt_step();
    end

    always @(negedge scan_clk) begin
        if (test_mode && !scan_en) pt_step();
        else if (test_mode) pt_primed = 0;
        if (test_mode && scan_en) scan_in <= {$urandom, $urandom};
    end

    // traffic feeder
    bit feed_on [8] = '{default: 1'b0};
    int feed_length [8] = '{default: 0};
    int feed_ep [8] = '{default: -1};
    int feed_sign_x [8][6];
    int feed_sign_y [8][6];
    int feed_options [8] = '{default: 0};
    int feed_depth = 40;

    function automatic void feed_profile(int source, int length, int ep);
        feed_length[source] = length;
        feed_ep[source] = ep;
        feed_options[source] = 0;
    endfunction

    function automatic void feed_option(int source, int sign_x, int sign_y);
        feed_sign_x[source][feed_options[source]] = sign_x;
        feed_sign_y[source][feed_options[source]] = sign_y;
        feed_options[source]++;
    endfunction

    function automatic int offset_for(int sign);
        if (sign > 0) return $urandom_range(15, 1);
        if (sign < 0) return -$urandom_range(16, 1);
        return 0;
    endfunction

    function automatic int queued(int source);
        return (source < 4) ? far_queue[source].size() : mesh_queue[source - 4].size();
    endfunction

    function automatic void enqueue(int source, flit_queue_t packet);
        foreach (packet[k]) begin
            if (source < 4) far_queue[source].push_back(packet[k]);
            else mesh_queue[source - 4].push_back(packet[k]);
        end
    endfunction

    function automatic void feed_one(int source);
        int k;
        int length;
        int dx;
        int dy;
        int ep;
        k = $urandom_range(feed_options[source] - 1);
        length = (feed_length[source] == 0) ? ($urandom_range(1) ? 9 : 1) : feed_length[source];
        dx = offset_for(feed_sign_x[source][k]);
        dy = (feed_sign_x[source][k] != 0) ? $urandom_range(31) - 16 : offset_for(feed_sign_y[source][k]);
        ep = (feed_ep[source] < 0) ? $urandom_range(3) : feed_ep[source];
        enqueue(source, make_packet(source, length, dx, dy, ep));
    endfunction

    always @(negedge core_clk) begin
        for (int s = 0; s < 8; s++)
            if (feed_on[s] && feed_options[s] > 0 && queued(s) < feed_depth && !(s >= 4 && core_in_reset))
                feed_one(s);
    end

    function automatic void send_packets(int source, int count, int length, int dx, int dy, int ep);
        for (int i = 0; i < count; i++)
            enqueue(source, make_packet(source, (length == 0) ? ($urandom_range(1) ? 9 : 1) : length, dx, dy, ep));
    endfunction

    function automatic void send_direction(int source, int direction, int length);
        int dx;
        int dy;
        dx = 0;
        dy = 0;
        case (direction)
            XP: dx = offset_for(1);
            XM: dx = offset_for(-1);
            YP: dy = offset_for(1);
            YM: dy = offset_for(-1);
            default: ;
        endcase
        if (dx != 0) dy = $urandom_range(31) - 16;
        send_packets(source, 1, length, dx, dy, $urandom_range(3));
    endfunction

    function automatic longint taken_from(int source);
        return (source < 4) ? far_launched[source] : mesh_accepted[source - 4];
    endfunction

    function automatic void feed_all(bit on);
        for (int s = 0; s < 8; s++) feed_on[s] = on;
    endfunction

    // register ring access

    function automatic int route_address(int source, int direction);
        return source * 4 + direction;
    endfunction

    function automatic int status_value(int channel);
        if (!tx_rate_settled[channel]) return -1;
        return tx_rate_expect[channel] | (rx_in_reset[channel] ? 4 : 0);
    endfunction

    function automatic int register_value(int hop, int address);
        if (hop == 0) return scoreboard.top_register(address);
        if (address == 0) return rate_register[hop - 1];
        if (address == 1) return status_value(hop - 1);
        return 0;
    endfunction

    function automatic int register_after_write(int hop, int address, int data);
        if (hop == 0) begin
            if (address < 'h20) return data & 'h07;
            if (address < 'h29) return data & 'h03;
            return 0;
        end
        if (address == 0) return data & 'h01;
        if (address == 1) return status_value(hop - 1);
        return 0;
    endfunction

    task automatic ring_access(input bit write, input int hop, input int address, input int data,
                               output int value, input bit done_flag = 1'b0);
        frame_t     reply;
        bit         returned;
        logic [7:0] header;
        logic [7:0] expected;
        header = {1'b1, write, done_flag, 5'(hop)};
        u_ring.exchange(header, 8'(address), 8'(data), reply, returned);
        value = int'(reply.data);
        if (!returned) begin
            bench_fail($sformatf("ring frame %02h %02h %02h did not come back", header, address, data));
            return;
        end
        if (done_flag || hop > 4) begin
            expected = done_flag ? header : {1'b1, write, 1'b0, 5'(hop - 5)};
            if (reply.header != expected || reply.address != 8'(address) || reply.data != 8'(data) || reply.latency != 5)
                bench_fail($sformatf("ring frame %02h %02h %02h came back as %02h %02h %02h after %0d cycles, expected %02h %02h %02h after 5",
                                     header, address, data, reply.header, reply.address, reply.data, reply.latency, expected, address, data));
        end else begin
            expected = {1'b1, write, 1'b1, 5'd0};
            if (reply.header != expected || reply.address != 8'(address))
                bench_fail($sformatf("ring frame %02h %02h %02h came back as %02h %02h %02h, expected header %02h",
                                     header, address, data, reply.header, reply.address, reply.data, expected));
        end
    endtask

    task automatic reg_write(int hop, int address, int data);
        int value;
        int after;
        int generation;
        if (hop >= 1 && hop <= 4 && address == 0) begin
            rate_generation[hop - 1]++;
            tx_rate_settled[hop - 1] = 1'b0;
        end
        after = register_after_write(hop, address, data);
        ring_access(1'b1, hop, address, data, value);
        if (value != (data & 'hFF) && (after < 0 || value != after))
            bench_fail($sformatf("ring write node %0d address %02h data %02h came back with data %02h", hop, address, data, value));
        if (hop == 0) scoreboard.register_written(0, address, data);
        if (hop >= 1 && hop <= 4 && address == 0) begin
            rate_register[hop - 1] = data & 1;
            generation = rate_generation[hop - 1];
            fork
                automatic int channel = hop - 1;
                automatic int mine = generation;
                begin
                    repeat (30) @(negedge core_clk);
                    if (rate_generation[channel] == mine && !core_in_reset) begin
                        tx_rate_expect[channel] = rate_register[channel];
                        tx_rate_settled[channel] = 1'b1;
                    end
                end
            join_none
        end
    endtask

    task automatic reg_check(int hop, int address);
        int value;
        int expected;
        expected = register_value(hop, address);
        ring_access(1'b0, hop, address, $urandom_range(255), value);
        if (expected >= 0 && value != expected)
            bench_fail($sformatf("register node %0d address %02h reads %02h, expected %02h", hop, address, value, expected));
    endtask

    task automatic set_rate(int channel, int rate);
        reg_write(channel + 1, 0, rate);
    endtask

    // resets

    task automatic core_reset_pulse(real width_ns, real phase_ns = -1.0);
        real settle_ns;
        if (phase_ns < 0.0) phase_ns = $urandom_range(999) / 1000.0 * core_period_ns;
        #(phase_ns);
        scoreboard.core_reset_assert();
        core_in_reset = 1'b1;
        core_rst_n = 1'b0;
        core_reset_fall_ns = $realtime;
        core_reset_sync_ns = 1.0e30;
        core_reset_rise_ns = 1.0e30;
        fork
            begin
                repeat (3) @(posedge core_clk);
                core_reset_sync_ns = $realtime;
            end
        join_none
        for (int n = 0; n < 4; n++) excuse_stop(n, width_ns + 80.0);
        $display("core_rst_n low at %0.3f ns for %0.0f ns, rates %0d %0d %0d %0d", $realtime, width_ns,
                 rate_register[0], rate_register[1], rate_register[2], rate_register[3]);
        for (int p = 0; p < 4; p++) begin
            mesh_queue[p].delete();
            mesh_flush[p] = 1'b1;
        end
        for (int n = 0; n < 4; n++) begin
            rate_generation[n]++;
            reset_at_half[n] = tx_rate_settled[n] && tx_rate_expect[n] == 1;
            if (!tx_rate_settled[n] || tx_rate_expect[n] != 0) tx_rate_settled[n] = 1'b0;
        end
        settle_ns = (width_ns < 24.0) ? width_ns / 2.0 : 24.0;
        #(settle_ns);
        core_reset_settled = 1'b1;
        #(width_ns - settle_ns);
        core_reset_settled = 1'b0;
        core_rst_n = 1'b1;
        core_reset_rise_ns = $realtime;
        core_in_reset = 1'b0;
        scoreboard.core_reset_release();
        for (int n = 0; n < 4; n++) begin
            rate_register[n] = 0;
            reset_at_half[n] = 1'b0;
        end
        fork
            automatic int generation [4] = rate_generation;
            begin
                repeat (40) @(negedge core_clk);
                for (int n = 0; n < 4; n++)
                    if (!tx_rate_settled[n] && rate_generation[n] == generation[n]) begin
                        tx_rate_expect[n] = 0;
                        tx_rate_settled[n] = 1'b1;
                    end
            end
        join_none
    endtask

    task automatic rx_reset_pulse(int channel, real width_ns, int held_target = -1);
        scoreboard.rx_reset_assert(channel);
        if (held_target >= 0) scoreboard.rx_reset_held(channel, held_target, 2);
        rx_in_reset[channel] = 1'b1;
        rx_rst_n[channel] = 1'b0;
        rx_reset_fall_ns[channel] = $realtime;
        excuse_stop(channel, width_ns + 40.0);
        #24.0;
        rx_reset_settled[channel] = 1'b1;
        #(width_ns - 24.0);
        rx_reset_settled[channel] = 1'b0;
        rx_rst_n[channel] = 1'b1;
        rx_in_reset[channel] = 1'b0;
        scoreboard.rx_reset_release(channel);
    endtask

    task automatic start_up();
        #30.0;
        core_reset_settled = 1'b1;
        #120.0;
        core_reset_settled = 1'b0;
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        scoreboard.core_reset_release();
        #3.0;
        for (int n = 0; n < 4; n++) begin
            rx_rst_n[n] = 1'b1;
            rx_in_reset[n] = 1'b0;
        end
        for (int n = 0; n < 4; n++) excuse_stop(n, 60.0);
        #30.0;
        clock_checks_on = 1'b1;
        u_ring.listening = 1'b1;
        repeat (40) @(negedge core_clk);
    endtask

    // drain and quiet checks

    function automatic bit sources_idle();
        for (int n = 0; n < 4; n++)
            if (far_queue[n].size() > 0 || mesh_queue[n].size() > 0) return 1'b0;
        return 1'b1;
    endfunction

    task automatic drain(int limit_cycles);
        int waited;
        waited = 0;
        while (!(sources_idle() && scoreboard.outstanding() == 0)) begin
            if (waited >= limit_cycles) begin
                bench_fail($sformatf("traffic not delivered %0d cycles after the sources stopped", limit_cycles));
                scoreboard.report_outstanding();
                return;
            end
            repeat (16) @(negedge core_clk);
            waited += 16;
        end
    endtask

    task automatic check_quiet();
        repeat (80) @(negedge core_clk);
        repeat (16) begin
            @(negedge core_clk);
            for (int n = 0; n < 4; n++) begin
                if (!rx_in_reset[n] && so_stop[n]) bench_fail($sformatf("so%0d_stop high with the receive path empty", n));
                if (so_valid[n]) bench_fail($sformatf("so%0d_valid high with nothing to send", n));
                if (!mi_ready[n]) bench_fail($sformatf("mi%0d_ready low with the injection queue empty", n));
                if (mo_valid[n]) bench_fail($sformatf("mo%0d_valid high with nothing to deliver", n));
            end
        end
    endtask

    task automatic measure_rates(int window, string figure, int target, int mi_target [4], int mo_target [4]);
        longint launched [4];
        longint captured [4];
        longint accepted [4];
        longint taken [4];
        int     rate;
        int     least;
        string  line;
        for (int n = 0; n < 4; n++) begin
            launched[n] = far_launched[n];
            captured[n] = far_captured[n];
            accepted[n] = mesh_accepted[n];
            taken[n] = mesh_taken[n];
        end
        $display("FIGURE %s_from_ns %0d", figure, longint'($realtime));
        repeat (window) @(negedge core_clk);
        $display("FIGURE %s_to_ns %0d", figure, longint'($realtime));
        least = 1000000;
        line = "";
        for (int n = 0; n < 4; n++) begin
            rate = int'((far_launched[n] - launched[n]) * 1000 / window);
            line = {line, $sformatf(" si%0d %0d", n, rate)};
            if (rate < least) least = rate;
            rate = int'((far_captured[n] - captured[n]) * 1000 / window);
            line = {line, $sformatf(" so%0d %0d", n, rate)};
            if (rate < least) least = rate;
        end
        $display("FIGURE %s %0d", figure, least);
        if (least < target)
            bench_fail($sformatf("seam rate %0d flits per 1000 cycles, below %0d", least, target));
        for (int p = 0; p < 4; p++) begin
            rate = int'((mesh_accepted[p] - accepted[p]) * 1000 / window);
            line = {line, $sformatf(" mi%0d %0d", p, rate)};
            if (rate < mi_target[p]) bench_fail($sformatf("mi%0d takes %0d flits per 1000 cycles, below %0d", p, rate, mi_target[p]));
            rate = int'((mesh_taken[p] - taken[p]) * 1000 / window);
            line = {line, $sformatf(" mo%0d %0d", p, rate)};
            if (rate < mo_target[p]) bench_fail($sformatf("mo%0d delivers %0d flits per 1000 cycles, below %0d", p, rate, mo_target[p]));
        end
        $display("rates per 1000 cycles:%s", line);
    endtask

    // runs

    task automatic full_streams(int packets, int local_packets);
        reg_write(0, route_address(0, XP), 1);
        reg_write(0, 'h20, 1);
        reg_write(0, route_address(1, YP), 2);
        reg_write(0, 'h21, 2);
        reg_write(0, route_address(5, XM), 3);
        send_packets(0, packets, 9, 3, 0, 0);
        send_packets(1, packets, 9, 0, 2, 0);
        send_packets(2, packets, 9, 0, 0, 2);
        send_packets(3, packets, 9, 0, 0, 3);
        send_packets(4, packets, 9, 1, -4, 0);
        send_packets(5, packets, 9, -2, 0, 0);
        send_packets(6, local_packets, 9, 0, 0, 0);
        send_packets(7, local_packets, 9, 0, 0, 1);
    endtask

    task automatic run_workload();
        full_streams(170, 170);
        repeat (300) @(negedge core_clk);
        measure_rates(1000, "full_rate_permille", 999, '{999, 999, 999, 999}, '{999, 999, 999, 999});
        drain(2000);
        check_quiet();
    endtask

    task automatic run_half();
        for (int n = 0; n < 4; n++) set_rate(n, 1);
        full_streams(100, 170);
        repeat (400) @(negedge core_clk);
        measure_rates(1000, "half_rate_permille", 499, '{499, 499, 999, 999}, '{999, 999, 499, 499});
        drain(3000);
        check_quiet();
    endtask

    task automatic run_rate_switch();
        reg_write(0, route_address(0, XP), 2);
        reg_write(0, 'h20, 1);
        reg_write(0, route_address(1, XP), 3);
        reg_write(0, 'h21, 2);
        reg_write(0, route_address(3, XM), 1);
        reg_write(0, route_address(4, XP), 1);
        reg_write(0, route_address(5, XP), 2);
        reg_write(0, route_address(6, XP), 3);
        for (int s = 0; s < 8; s++) begin
            feed_profile(s, 0, -1);
            feed_option(s, 0, 0);
        end
        feed_option(0, 1, 0);
        feed_option(1, 1, 0);
        feed_option(2, 1, 0);
        feed_option(3, -1, 0);
        feed_option(4, 1, 0);
        feed_option(5, 1, 0);
        feed_option(6, 1, 0);
        feed_option(7, 1, 0);
        for (int n = 0; n < 4; n++) begin
            far_gap_percent[n] = 10;
            far_stop_mode[n] = 1;
            far_stop_permille[n] = 15;
            far_stop_longest[n] = 30;
            mesh_gap_percent[n] = 10;
            mesh_ready_mode[n] = 1;
            mesh_ready_percent[n] = 80;
        end
        feed_all(1'b1);
        repeat (200) @(negedge core_clk);
        for (int n = 0; n < 4; n++) begin
            set_rate(n, 1);
            repeat (60) @(negedge core_clk);
            reg_check(n + 1, 1);
        end
        for (int n = 0; n < 4; n++) begin
            set_rate(n, 0);
            repeat (60) @(negedge core_clk);
            reg_check(n + 1, 1);
        end
        for (int n = 0; n < 4; n++) reg_check(n + 1, 0);
        feed_all(1'b0);
        drain(3000);
        for (int n = 0; n < 4; n++) far_stop_mode[n] = 0;
        check_quiet();
    endtask

    task automatic first_cycle_accesses(int packets);
        for (int p = 0; p < 4; p++) send_packets(4 + p, packets, 0, 0, 0, (p + 1) % 4);
    endtask

    task automatic settle_rate(int channel, int rate);
        int value;
        set_rate(channel, rate);
        value = 2;
        for (int tries = 0; tries < 10 && (value & 2); tries++) ring_access(1'b0, channel + 1, 1, 0, value);
        if ((value & 3) != rate)
            bench_fail($sformatf("channel %0d status %02h after a switch to rate %0d", channel, value, rate));
    endtask

    // Each mesh port sends a few packets to its own channel, one- and nine-flit, so that
    // every escape stage has been written and read.
    task automatic seam_traffic(int rates [4]);
        for (int n = 0; n < 4; n++) begin
            if (scoreboard.route[4 + n][XP] != n) reg_write(0, route_address(4 + n, XP), n);
            if (rates[n] != rate_register[n]) settle_rate(n, rates[n]);
        end
        for (int n = 0; n < 4; n++) begin
            send_packets(4 + n, 1, 1, 1, 0, 0);
            send_packets(4 + n, 1, 9, 1, 0, 0);
            send_packets(4 + n, 1 + $urandom_range(3), 0, 1, 0, 0);
        end
        drain(2000);
    endtask

    // The core reset falls after 200 idle cycles, or with in_flight >= 0 while a nine-flit
    // packet is going out on that channel.
    task automatic seam_reset(int in_flight);
        int width;
        int phase;
        repeat (200) @(negedge core_clk);
        if (in_flight >= 0) begin
            send_packets(4 + in_flight, 2, 9, 1, 0, 0);
            for (int w = 0; w < 200 && !(so_valid[in_flight] && so_head[in_flight]); w++) @(negedge core_clk);
            if (!so_head[in_flight]) bench_fail($sformatf("so%0d: no head within 200 cycles of the packets sent", in_flight));
            repeat ($urandom_range(12)) @(negedge core_clk);
        end

        // Phases 0 and 500 ps from the falling edge are the clock's edges.
        width = $urandom_range(36, 16);
        phase = $urandom_range(998) + 1;
        if (phase == 500) phase = 501;
        core_reset_pulse(width * core_period_ns, phase / 1000.0 * core_period_ns);
    endtask

    task automatic run_reset_core();
        int rates [4];
        for (int s = 0; s < 8; s++) begin
            feed_profile(s, 0, -1);
            feed_option(s, 0, 0);
            if (s != 7) feed_option(s, 1, 0);
        end
        for (int n = 0; n < 4; n++) begin
            far_stop_mode[n] = (n == 2) ? 1 : 0;
            far_stop_permille[n] = 10;
            far_stop_longest[n] = 20;
            mesh_ready_mode[n] = 1;
            mesh_ready_percent[n] = 90;
        end

        // full rate, with so1's pads waiting behind a far stop held across the first reset
        feed_all(1'b1);
        for (int k = 0; k < 2; k++) begin
            repeat (250 + $urandom_range(60)) @(negedge core_clk);
            if (k == 0) far_stop_mode[1] = 2;
            core_reset_pulse(30.0 + $urandom_range(30));
            fork
                first_cycle_accesses(1);
                reg_check(0, 'h21);
            join
            far_stop_mode[1] = 0;
        end
        repeat (200) @(negedge core_clk);

        // half rate, registers to clear
        feed_all(1'b0);
        drain(3000);
        for (int n = 0; n < 4; n++) set_rate(n, 1);
        reg_write(0, 'h22, 2);
        reg_write(0, 'h28, 1);
        reg_write(0, route_address(6, YM), 4);
        feed_all(1'b1);
        for (int k = 0; k < 2; k++) begin
            repeat (200 + $urandom_range(60)) @(negedge core_clk);
            core_reset_pulse(40.0 + $urandom_range(30));
            fork
                first_cycle_accesses(1);
                reg_write(0, route_address(7, XP), 5);
            join
            for (int n = 0; n < 4; n++) reg_check(n + 1, 1);
            reg_check(0, 'h22);
            reg_check(0, 'h28);
            reg_check(0, route_address(6, YM));
            reg_check(0, route_address(7, XP));
            if (k == 0) begin
                for (int n = 0; n < 4; n++) set_rate(n, 1);
            end
        end
        send_packets(7, 4, 0, 1, 0, 0);
        repeat (300) @(negedge core_clk);
        feed_all(1'b0);
        drain(3000);
        far_stop_mode[2] = 0;
        check_quiet();
        for (int i = 0; i < 4; i++) reg_check(0, 'h30 + i);

        // idle seams at both rates, then packets cut at half rate
        for (int k = 0; k < 10; k++) begin
            for (int n = 0; n < 4; n++) rates[n] = (n != k % 4);
            seam_traffic(rates);
            seam_reset((k < 8) ? -1 : 1 + 2 * (k % 2));
        end
        rates = '{0, 0, 0, 0};
        seam_traffic(rates);
        check_quiet();
    endtask

    task automatic run_reset_rx();
        real         widths [4];
        int          finished;
        flit_queue_t held [4];
        reg_write(0, route_address(2, XP), 3);
        reg_write(0, route_address(5, XP), 1);
        reg_write(0, route_address(6, XP), 2);
        reg_write(0, route_address(7, XP), 3);

        // mesh streams on every transmit output
        for (int p = 0; p < 4; p++) begin
            feed_profile(4 + p, 0, -1);
            feed_option(4 + p, 1, 0);
            mesh_ready_mode[p] = 1;
            mesh_ready_percent[p] = 90;
        end
        feed_on[4] = 1'b1;
        feed_on[5] = 1'b1;
        feed_on[6] = 1'b1;
        feed_on[7] = 1'b1;

        // Packets, the last stalled on the far side after four flits. The far transmitter
        // sends its other five only after our receive reset, as it never drops a packet.
        send_packets(0, 3, 9, 0, 0, 0);
        send_packets(1, 3, 9, 0, 0, 1);
        send_packets(2, 3, 9, 2, 0, 0);
        send_packets(3, 3, 9, 3, 0, 0);
        for (int n = 0; n < 4; n++) begin
            held[n] = make_packet(n, 9, (n >= 2) ? 1 : 0, 0, n);
            for (int k = 0; k < 4; k++) far_queue[n].push_back(held[n][k]);
        end
        repeat (120) @(negedge core_clk);

        // far stop held on channels 1 and 2
        far_stop_mode[1] = 2;
        far_stop_mode[2] = 2;
        repeat (20) @(negedge core_clk);

        widths = '{400.0, 30.0 + $urandom_range(20), 30.0 + $urandom_range(20), 30.0 + $urandom_range(20)};
        finished = 0;
        for (int n = 0; n < 4; n++) begin
            fork
                automatic int channel = n;
                begin
                    #(channel * 7.3 + $urandom_range(999) / 1000.0);
                    rx_reset_pulse(channel, widths[channel]);
                    for (int k = 4; k < 9; k++) far_queue[channel].push_back(held[channel][k]);
                    send_packets(channel, 3, 0, (channel >= 2) ? 1 : 0, 0, channel);
                    finished++;
                end
            join_none
        end
        #60.0;
        reg_check(1, 1);
        while (finished < 4) @(negedge core_clk);
        repeat (60) @(negedge core_clk);
        reg_check(1, 1);
        repeat (60) @(negedge core_clk);
        far_stop_mode[1] = 0;
        far_stop_mode[2] = 0;
        repeat (100) @(negedge core_clk);
        feed_all(1'b0);
        drain(3000);
        scoreboard.forget_lossable();
        check_quiet();

        // heads held behind stopped transmit outputs, discarded by the reset
        for (int n = 0; n < 4; n++) begin
            reg_write(0, route_address(n, YP), (n + 1) % 4);
            far_stop_mode[n] = 2;
        end
        repeat (30) @(negedge core_clk);
        for (int n = 0; n < 4; n++) begin
            send_direction(n, YP, 1);
            send_direction(n, YP, 1);
            send_direction(n, YP, 9);
        end
        repeat (80) @(negedge core_clk);
        finished = 0;
        for (int n = 0; n < 4; n++) begin
            fork
                automatic int channel = n;
                begin
                    #(channel * 5.1 + $urandom_range(999) / 1000.0);
                    rx_reset_pulse(channel, 30.0 + $urandom_range(20), (channel + 1) % 4);
                    send_packets(channel, 3, 0, 0, 0, channel);
                    finished++;
                end
            join_none
        end
        while (finished < 4) @(negedge core_clk);
        repeat (60) @(negedge core_clk);
        for (int n = 0; n < 4; n++) far_stop_mode[n] = 0;
        drain(3000);
        check_quiet();

        // idle inputs
        finished = 0;
        for (int n = 0; n < 4; n++) begin
            fork
                automatic int channel = n;
                begin
                    #(channel * 3.7 + $urandom_range(999) / 1000.0);
                    rx_reset_pulse(channel, 30.0 + $urandom_range(20));
                    send_packets(channel, 3, 0, 0, 0, 3 - channel);
                    finished++;
                end
            join_none
        end
        while (finished < 4) @(negedge core_clk);
        drain(3000);
        check_quiet();

        // one completion each, from the granted packets
        for (int n = 0; n < 4; n++) begin
            if (scoreboard.completed[n] != 1)
                bench_fail($sformatf("input %0d: %0d packets completed with zero flits, expected 1 from the packet granted at the first rx_rst_n%0d", n, scoreboard.completed[n], n));
            reg_check(0, 'h40 + n);
            reg_check(0, 'h30 + n);
        end
    endtask

    task automatic run_reset_ring();
        int entries [2];
        int old_value;
        int new_value;
        int value;
        int entry;
        int source;
        int delay;
        entries = '{route_address(4, YP), route_address(0, YM)};
        reg_write(0, 'h28, 2);

        // traffic on the other inputs
        for (int s = 1; s < 8; s++) begin
            if (s == 4) continue;
            feed_profile(s, 0, -1);
            feed_option(s, 0, 0);
            feed_option(s, 1, 0);
            feed_on[s] = 1'b1;
        end
        for (int n = 0; n < 4; n++) begin
            far_gap_percent[n] = 10;
            mesh_ready_mode[n] = 1;
            mesh_ready_percent[n] = 85;
        end
        repeat (100) @(negedge core_clk);

        for (int trial = 0; trial < 6; trial++) begin
            entry = entries[trial % 2];
            source = entry / 4;
            old_value = scoreboard.top_register(entry);
            new_value = (old_value + 1 + $urandom_range(6)) % 8;
            delay = (trial * 5 + $urandom_range(4)) % 28;

            // ring reset during a write
            u_ring.tolerant = 1'b1;
            u_ring.send_only({3'b110, 5'd0}, 8'(entry), 8'(new_value));
            repeat (delay) @(negedge ring_clk);
            #($urandom_range(9000) / 1000.0);
            ring_rst_n = 1'b0;
            u_ring.listening = 1'b0;
            repeat (10) @(negedge ring_clk);
            #($urandom_range(9000) / 1000.0);
            ring_rst_n = 1'b1;
            repeat (2) @(negedge ring_clk);
            u_ring.listening = 1'b1;
            repeat (50) @(negedge ring_clk);
            foreach (u_ring.received[j]) begin
                if (u_ring.received[j].header != 8'hE0 || u_ring.received[j].address != 8'(entry) || u_ring.received[j].data != 8'(new_value))
                    bench_fail($sformatf("ring_out after ring reset: frame %02h %02h %02h", u_ring.received[j].header,
                                         u_ring.received[j].address, u_ring.received[j].data));
            end
            u_ring.received.delete();
            u_ring.tolerant = 1'b0;

            // old or new value
            ring_access(1'b0, 0, entry, 0, value);
            if (value != old_value && value != new_value)
                bench_fail($sformatf("route entry %02h reads %0d after a ring reset during its write of %0d over %0d", entry, value, new_value, old_value));
            scoreboard.register_written(0, entry, value);

            // traffic through the entry
            if (source == 4) send_packets(4, 3, 0, 0, 1 + $urandom_range(9), 0);
            else send_packets(0, 3, 0, 0, -1 - $urandom_range(9), 0);
            for (int w = 0; w < 400 && scoreboard.outstanding_from(source) + queued(source) > 0; w++) @(negedge core_clk);
            if (scoreboard.outstanding_from(source) + queued(source) > 0) bench_fail($sformatf("packets from input %0d stuck after the ring reset", source));
        end
        reg_check(0, 'h28);
        feed_all(1'b0);
        drain(3000);
        check_quiet();
    endtask

    // With 3 places counted our stop drops for 2 rx_clk cycles after 11 high. At the pins,
    // on a transmit clock within half a percent of rx_clk, that is 1 to 3 cycles low
    // between 10 to 12 high.
    task automatic watch_pulses(int cycles);
        int    high_run [4];
        int    low_run [4];
        int    drops [4];
        bit    wrong [4];
        string runs [4];
        for (int n = 0; n < 4; n++) begin
            high_run[n] = 0;
            low_run[n] = 0;
            drops[n] = 0;
            wrong[n] = 1'b0;
            runs[n] = "";
        end
        repeat (cycles) begin
            @(negedge core_clk);
            for (int n = 0; n < 4; n++) begin
                if (so_stop[n]) begin
                    if (low_run[n] > 0) begin
                        runs[n] = {runs[n], $sformatf(" -%0d", low_run[n])};
                        if (low_run[n] > 3) wrong[n] = 1'b1;
                        low_run[n] = 0;
                    end
                    high_run[n]++;
                end else begin
                    if (high_run[n] > 0) begin
                        runs[n] = {runs[n], $sformatf(" +%0d", high_run[n])};
                        if (drops[n] > 0 && (high_run[n] < 10 || high_run[n] > 12)) wrong[n] = 1'b1;
                        drops[n]++;
                        high_run[n] = 0;
                    end
                    low_run[n]++;
                end
            end
        end
        for (int n = 0; n < 4; n++) $display("so%0d_stop with 3 places counted:%s", n, runs[n]);
        for (int n = 0; n < 4; n++)
            if (wrong[n] || drops[n] < cycles / 14 - 1)
                bench_fail($sformatf("so%0d_stop with 3 places counted: %0d drops in %0d cycles, runs%s", n, drops[n], cycles, runs[n]));
    endtask

    task automatic watch_full(int cycles, longint heads [4]);
        bit dropped [4];
        for (int n = 0; n < 4; n++) dropped[n] = 1'b0;
        repeat (cycles) begin
            @(negedge core_clk);
            for (int n = 0; n < 4; n++) if (!so_stop[n]) dropped[n] = 1'b1;
        end
        for (int n = 0; n < 4; n++)
            if (dropped[n] || far_heads[n] != heads[n] + 1)
                bench_fail($sformatf("so%0d_stop %0s with the mesh outputs held, after %0d heads from the far side, expected 1", n,
                                     dropped[n] ? "dropped" : "held high", far_heads[n] - heads[n]));
    endtask

    task automatic run_stop_switch();
        int     offset;
        int     finished;
        bit     all_stopped;
        longint heads [4];
        finished = 0;

        // The far transmitters start no packet once they have seen our stop, and send only
        // every third rx_clk cycle, so with the mesh outputs held each receive path keeps
        // 3 places counted and has to pulse.
        for (int n = 0; n < 4; n++) begin
            feed_profile(n, 9, n);
            feed_option(n, 0, 0);
            feed_on[n] = 1'b1;
            mesh_ready_mode[n] = 2;
            far_mute_on_stop[n] = 1'b1;
            far_spacing[n] = 3;
        end
        all_stopped = 1'b0;
        for (int w = 0; w < 1500 && !all_stopped; w++) begin
            @(negedge core_clk);
            all_stopped = 1'b1;
            for (int n = 0; n < 4; n++) if (!far_muted_now[n]) all_stopped = 1'b0;
        end
        if (!all_stopped) bench_fail("so_stop did not rise with the mesh outputs held");
        repeat (60) @(negedge core_clk);
        watch_pulses(200);

        // the next drop lets exactly one head through, then the path is full
        for (int n = 0; n < 4; n++) begin
            heads[n] = far_heads[n];
            far_mute_on_stop[n] = 1'b0;
        end
        repeat (60) @(negedge core_clk);
        watch_full(150, heads);
        for (int n = 0; n < 4; n++) far_spacing[n] = 1;

        // half rate with full skids
        for (int n = 0; n < 4; n++) set_rate(n, 1);
        repeat (300) @(negedge core_clk);

        for (int round = 0; round < 4; round++) begin
            for (int n = 0; n < 4; n++) begin
                offset = -100 + 25 * ((n + 2 * round) % 8);
                fork
                    automatic int channel = n;
                    automatic int start = offset;
                    begin
                        #(100.0 + start);
                        mesh_ready_mode[channel] = 0;
                        repeat (48) @(negedge core_clk);
                        mesh_ready_mode[channel] = 2;
                        finished++;
                    end
                join_none
                #100.0;
                set_rate(n, (round % 2 == 0) ? 0 : 1);
                repeat (150) @(negedge core_clk);
            end
        end
        while (finished < 16) @(negedge core_clk);
        for (int n = 0; n < 4; n++) mesh_ready_mode[n] = 0;
        feed_all(1'b0);
        drain(4000);
        check_quiet();
        $display("FIGURE far_flits_after_stop %0d", far_after_stop_max);
    endtask

    // Each round moves every table entry to the next output, so that over eight rounds
    // every direction of every input reaches every output.
    task automatic route_sweep(int first_round, int rounds);
        for (int r = first_round; r < first_round + rounds; r++) begin
            for (int s = 0; s < 8; s++)
                for (int d = 0; d < 4; d++) reg_write(0, route_address(s, d), (3 * s + 5 * d + r) % 8);
            for (int s = 0; s < 8; s++)
                for (int d = 0; d < 5; d++) send_direction(s, d, 0);
            drain(3000);
        end
    endtask

    task automatic run_order_stop();
        reg_write(0, 'h28, 3);
        reg_write(0, route_address(0, XP), 1);
        reg_write(0, route_address(0, XM), 5);
        reg_write(0, route_address(0, YP), 2);
        reg_write(0, route_address(0, YM), 3);
        reg_write(0, route_address(1, YM), 6);
        reg_write(0, route_address(2, XM), 3);
        reg_write(0, route_address(3, XP), 2);
        reg_write(0, route_address(4, XP), 2);
        reg_write(0, route_address(4, YP), 1);
        reg_write(0, route_address(5, YM), 3);
        reg_write(0, route_address(6, XP), 7);
        reg_write(0, route_address(7, YP), 1);
        reg_write(0, 'h20, 2);
        reg_write(0, 'h21, 1);
        reg_write(0, 'h23, 3);
        reg_write(0, 'h25, 1);
        for (int s = 0; s < 8; s++) begin
            feed_profile(s, 0, -1);
            feed_option(s, 0, 0);
        end
        feed_option(0, 1, 0);
        feed_option(0, -1, 0);
        feed_option(0, 0, 1);
        feed_option(0, 0, -1);
        feed_option(1, 1, 0);
        feed_option(1, 0, -1);
        feed_option(2, -1, 0);
        feed_option(2, 0, 1);
        feed_option(3, 1, 0);
        feed_option(4, 1, 0);
        feed_option(4, 0, 1);
        feed_option(5, -1, 0);
        feed_option(5, 0, -1);
        feed_option(6, 1, 0);
        feed_option(7, 0, 1);
        for (int n = 0; n < 4; n++) begin
            far_gap_percent[n] = 15;
            far_stop_mode[n] = 1;
            far_stop_permille[n] = 20;
            far_stop_longest[n] = 30;
            mesh_gap_percent[n] = 15;
            mesh_ready_mode[n] = 1;
            mesh_ready_percent[n] = 70;
        end
        feed_all(1'b1);
        repeat (1200) @(negedge core_clk);

        // mesh outputs held until the skids fill
        for (int n = 0; n < 4; n++) mesh_ready_mode[n] = 2;
        repeat (700) @(negedge core_clk);
        for (int n = 0; n < 4; n++) mesh_ready_mode[n] = 1;
        repeat (500) @(negedge core_clk);
        feed_all(1'b0);
        drain(4000);
        for (int n = 0; n < 4; n++) far_stop_mode[n] = 0;

        // every direction and local from every input, first half of the outputs
        route_sweep(0, 4);
        check_quiet();
    endtask

    task automatic push_far(int channel, flit_queue_t flits);
        foreach (flits[k]) far_queue[channel].push_back(flits[k]);
    endtask

    task automatic push_mesh(int port, flit_queue_t flits);
        foreach (flits[k]) mesh_queue[port].push_back(flits[k]);
    endtask

    function automatic flit_queue_t loose_flits(int count);
        flit_queue_t flits;
        flit_t f;
        for (int k = 0; k < count; k++) begin
            f.data = body_data();
            f.head = 1'b0;
            f.tail = 1'($urandom);
            flits.push_back(f);
        end
        return flits;
    endfunction

    function automatic flit_queue_t tailless_singles(int source, int count, int dx, int ep);
        flit_queue_t flits;
        flit_queue_t p;
        for (int k = 0; k < count; k++) begin
            p = make_packet(source, 1, dx, 0, ep);
            p[0].tail = 1'b0;
            flits.push_back(p[0]);
        end
        return flits;
    endfunction

    function automatic flit_queue_t pads(int count);
        flit_queue_t flits;
        for (int k = 0; k < count; k++) flits.push_back(pad_flit());
        return flits;
    endfunction

    task automatic expect_counters(int source, int headless, int marker);
        if (scoreboard.headless[source] != headless || scoreboard.marker[source] != marker)
            bench_fail($sformatf("bench model: input %0d counts headless %0d marker %0d, planned %0d and %0d",
                                 source, scoreboard.headless[source], scoreboard.marker[source], headless, marker));
    endtask

    task automatic run_framing();
        flit_queue_t p;
        flit_queue_t q;

        // channel 0 tails and headless flits
        push_far(0, make_packet(0, 9, 0, 0, 0));
        p = make_packet(0, 9, 0, 0, 0);
        p[8].tail = 1'b0;
        push_far(0, p);
        p = make_packet(0, 1, 0, 0, 0);
        p[0].tail = 1'b0;
        push_far(0, p);
        push_far(0, loose_flits(5));
        push_far(0, make_packet(0, 1, 0, 0, 0));
        push_far(0, loose_flits(300));
        push_far(0, make_packet(0, 9, 0, 0, 0));

        // channel 1 extra markers
        push_far(1, make_packet(1, 9, 0, 0, 1));
        p = make_packet(1, 9, 0, 0, 1);
        p[4].tail = 1'b1;
        push_far(1, p);
        p = make_packet(1, 9, 0, 0, 1);
        p[6].head = 1'b1;
        push_far(1, p);
        p = make_packet(1, 9, 0, 0, 1);
        p[8].head = 1'b1;
        push_far(1, p);
        push_far(1, make_packet(1, 9, 0, 0, 1));
        push_far(1, loose_flits(2));

        // channel 2 length bit errors
        push_far(2, make_packet(2, 9, 0, 0, 2));
        p = make_packet(2, 9, 0, 0, 2);
        p[0].data[10] = 1'b0;
        push_far(2, p);
        push_far(2, make_packet(2, 9, 0, 0, 2));
        p = make_packet(2, 1, 0, 0, 2);
        p[0].data[10] = 1'b1;
        push_far(2, p);
        push_far(2, make_packet(2, 9, 0, 0, 2));
        push_far(2, make_packet(2, 9, 0, 0, 2));
        push_far(2, make_packet(2, 9, 0, 0, 2));

        // channel 3 far transmitter resets
        push_far(3, make_packet(3, 9, 2, 0, 0));
        p = make_packet(3, 9, 2, 0, 0);
        for (int k = 0; k < 4; k++) far_queue[3].push_back(p[k]);
        push_far(3, pads(8));
        push_far(3, make_packet(3, 9, 2, 1, 0));
        push_far(3, make_packet(3, 1, 2, 0, 0));
        push_far(3, pads(8));
        push_far(3, make_packet(3, 9, 4, 0, 0));
        p = make_packet(3, 9, 1, 0, 0);
        far_queue[3].push_back(p[0]);
        push_far(3, pads(8));
        push_far(3, make_packet(3, 9, 2, 0, 0));
        push_far(3, tailless_singles(3, 3, 2, 0));

        // mesh inputs
        push_mesh(0, loose_flits(3));
        p = make_packet(4, 9, 0, 0, 1);
        p[8].tail = 1'b0;
        push_mesh(0, p);
        push_mesh(0, make_packet(4, 9, 0, 0, 1));
        p = make_packet(5, 9, 0, 0, 2);
        p[0].data[10] = 1'b0;
        push_mesh(1, p);
        push_mesh(1, make_packet(5, 9, 0, 0, 2));
        push_mesh(1, tailless_singles(5, 5, 0, 2));
        push_mesh(2, loose_flits(4));
        push_mesh(2, tailless_singles(6, 270, 0, 3));
        push_mesh(3, loose_flits(6));
        p = make_packet(7, 9, 1, 0, 0);
        p[3].head = 1'b1;
        push_mesh(3, p);
        p = make_packet(7, 9, 1, 0, 0);
        p[2].tail = 1'b1;
        push_mesh(3, p);
        push_mesh(3, make_packet(7, 9, 1, 0, 0));
        push_mesh(3, tailless_singles(7, 5, 1, 0));

        // A different count on every input. Our capture drops the headless flits outside a
        // packet, so the seam inputs count none.
        drain(3000);
        check_quiet();
        expect_counters(0, 0, 2);
        expect_counters(1, 0, 3);
        expect_counters(2, 0, 4);
        expect_counters(3, 0, 5);
        expect_counters(4, 3, 1);
        expect_counters(5, 8, 6);
        expect_counters(6, 4, 255);
        expect_counters(7, 6, 7);
        for (int a = 'h30; a < 'h44; a++) reg_check(0, a);

        // Half the marker counters go past 255 first and the other half count on after
        // that, so a counter that stops or wraps on another input's value shows.
        push_far(0, tailless_singles(0, 300, 0, 0));
        push_far(1, tailless_singles(1, 300, 0, 1));
        push_mesh(1, tailless_singles(5, 300, 0, 2));
        push_mesh(2, tailless_singles(6, 20, 0, 3));
        drain(3000);
        push_far(2, tailless_singles(2, 3, 0, 2));
        push_far(3, tailless_singles(3, 4, 2, 0));
        push_mesh(0, tailless_singles(4, 2, 0, 1));
        push_mesh(3, tailless_singles(7, 3, 1, 0));
        drain(3000);
        expect_counters(0, 0, 255);
        expect_counters(1, 0, 255);
        expect_counters(2, 0, 7);
        expect_counters(3, 0, 9);
        expect_counters(4, 3, 3);
        expect_counters(5, 8, 255);
        expect_counters(6, 4, 255);
        expect_counters(7, 6, 10);
        for (int a = 'h30; a < 'h44; a++) reg_check(0, a);

        // counters cleared by any write
        reg_write(0, 'h30, 'hA5);
        reg_write(0, 'h3E, 'h00);
        reg_write(0, 'h3A, 'h5A);
        reg_check(0, 'h30);
        reg_check(0, 'h3E);
        reg_check(0, 'h3A);
        reg_check(0, 'h3B);
    endtask

    task automatic run_latency();
        int    first;
        int    skipped;
        string order;
        skipped = 0;
        for (int k = 0; k < 12; k++) begin
            for (int n = 0; n < 4; n++) send_packets(n, 1, 1, 0, 0, n);
            repeat (37) @(negedge core_clk);
        end
        drain(500);
        $display("heads measured %0d", scoreboard.latency_heads);
        $display("FIGURE head_latency_cycles %0d", scoreboard.latency_max);
        if (scoreboard.latency_max > 12)
            bench_fail($sformatf("head latency from the seam pins to mo_flit is %0d core cycles, budget 12", scoreboard.latency_max));
        if (scoreboard.latency_heads < 48) bench_fail($sformatf("only %0d heads measured", scoreboard.latency_heads));

        // round robin on one output
        first = scoreboard.arrival_order[4].size();
        for (int s = 0; s < 8; s++) send_packets(s, 12, 0, 0, 0, 0);
        drain(2000);
        order = "";
        for (int k = first + 16; k < first + 72 && k < scoreboard.arrival_order[4].size(); k++) begin
            order = {order, $sformatf("%0d", scoreboard.arrival_order[4][k])};
            if (scoreboard.arrival_order[4][k] != (scoreboard.arrival_order[4][k - 1] + 1) % 8) skipped++;
        end
        if (skipped > 0 || scoreboard.arrival_order[4].size() < first + 72)
            bench_fail($sformatf("output 4 granted the backlogged inputs out of round-robin order: %s", order));
        check_quiet();

        // every direction and local from every input, second half of the outputs
        route_sweep(4, 4);
        check_quiet();
    endtask

    // With our transmitter stopped, two packets from the waiting input leave one place free
    // on the output. A third two-place packet from that input must wait there, while a
    // later through packet takes the place.
    task automatic last_place(int target, int waiting, int through);
        int     first;
        longint taken;
        int     order [4];
        int     expected [4];
        bit     wrong;
        string  text;
        string  plan;
        expected = '{waiting, waiting, through, waiting};
        far_stop_mode[target] = 2;
        repeat (30) @(negedge core_clk);
        first = scoreboard.arrival_order[target].size();
        send_direction(waiting, target, 1);
        send_direction(waiting, target, 0);
        repeat (40) @(negedge core_clk);
        taken = taken_from(waiting);
        send_direction(waiting, target, 9);
        while (taken_from(waiting) < taken + 9) @(negedge core_clk);
        repeat (4) @(negedge core_clk);
        send_direction(through, target, 1);
        repeat (60) @(negedge core_clk);
        far_stop_mode[target] = 0;
        for (int w = 0; w < 300 && scoreboard.arrival_order[target].size() < first + 4; w++) @(negedge core_clk);
        wrong = (scoreboard.arrival_order[target].size() != first + 4);
        text = "";
        plan = "";
        for (int k = 0; k < 4; k++) begin
            order[k] = (first + k < scoreboard.arrival_order[target].size()) ? scoreboard.arrival_order[target][first + k] : -1;
            text = {text, $sformatf(" %0d", order[k])};
            plan = {plan, $sformatf(" %0d", expected[k])};
            if (order[k] != expected[k]) wrong = 1'b1;
        end
        if (wrong)
            bench_fail($sformatf("output %0d with one place free, class %0d on input %0d and through on input %0d: inputs in order%s, expected%s",
                                 target, scoreboard.input_class[waiting], waiting, through, text, plan));
    endtask

    // An ejection output with every place taken, and through heads from one receive input
    // waiting there with no local head anywhere. Only a local head that has waited 32
    // cycles may withhold a place from through heads, so each place that the mesh port
    // gives back goes to the waiting through head at once, however long it has waited,
    // and the far transmitter gets the receive place back for its next head. Each trial
    // frees one place at another time after the last grant (figure eject_through_wait_cycles).
    task automatic eject_through_alone(int port, int waiting, ref int longest);
        int     offsets [3] = '{50, 30, 70};
        longint launched;
        longint taken;
        int     quiet;
        int     waited;
        reg_write(0, 'h20 + waiting, 1);
        mesh_ready_mode[port] = 2;
        repeat (30) @(negedge core_clk);
        send_packets(waiting, 24, 1, 0, 0, port);
        // launches stop once the queue's places and the receive path are full
        quiet = 0;
        launched = far_launched[waiting];
        for (int w = 0; w < 600 && quiet < 40; w++) begin
            @(negedge core_clk);
            if (far_launched[waiting] == launched) quiet++;
            else begin
                quiet = 0;
                launched = far_launched[waiting];
            end
        end
        if (quiet < 40 || far_queue[waiting].size() < 3) begin
            bench_fail($sformatf("mo%0d held: si%0d launches did not stop with 3 heads left (%0d left)",
                                 port, waiting, far_queue[waiting].size()));
        end else begin
            for (int t = 0; t < 3; t++) begin
                repeat (offsets[t]) @(negedge core_clk);
                launched = far_launched[waiting];
                taken = mesh_taken[port];
                mesh_ready_mode[port] = 0;
                while (mesh_taken[port] == taken) @(negedge core_clk);
                mesh_ready_mode[port] = 2;
                waited = 0;
                while (far_launched[waiting] == launched && waited < 200) begin
                    @(negedge core_clk);
                    waited++;
                end
                if (waited > longest) longest = waited;
            end
        end
        mesh_ready_mode[port] = 0;
        drain(2000);
    endtask

    task automatic run_starve();
        int  longest;
        int  delivered_before;
        int  accepted;
        real accepted_ns;
        real waited;
        longint captured2;
        longint captured3;
        set_rate(0, 1);
        reg_write(0, 'h21, 1);
        reg_write(0, 'h23, 1);
        reg_write(0, route_address(3, XP), 2);
        reg_write(0, route_address(6, XP), 3);

        // through and one-flit streams
        feed_profile(1, 9, 0);
        feed_option(1, 1, 0);
        feed_profile(3, 1, 0);
        feed_option(3, 1, 0);
        feed_profile(6, 1, 0);
        feed_option(6, 1, 0);
        feed_on[1] = 1'b1;
        feed_on[3] = 1'b1;
        feed_on[6] = 1'b1;
        repeat (300) @(negedge core_clk);

        captured2 = far_captured[2];
        captured3 = far_captured[3];
        repeat (600) @(negedge core_clk);
        $display("FIGURE through_single_permille %0d", int'((far_captured[2] - captured2) * 1000 / 600));
        $display("FIGURE entering_single_permille %0d", int'((far_captured[3] - captured3) * 1000 / 600));

        // entering packet behind the through stream
        longest = 0;
        for (int trial = 0; trial < 3; trial++) begin
            delivered_before = scoreboard.delivered_from[4];
            accepted = int'(mesh_accepted[0]);
            send_packets(4, 1, 9, 1, 0, 0);
            while (mesh_accepted[0] < accepted + 9) @(negedge core_clk);
            accepted_ns = $realtime;
            for (int w = 0; w < 400 && scoreboard.delivered_from[4] == delivered_before; w++) @(negedge core_clk);
            if (scoreboard.delivered_from[4] == delivered_before) begin
                bench_fail("entering packet not delivered within 400 cycles behind the through stream");
            end else begin
                waited = (scoreboard.delivered_ns[4] - accepted_ns) / core_period_ns;
                if (int'($ceil(waited)) > longest) longest = int'($ceil(waited));
            end
            repeat (50 + 37 * trial) @(negedge core_clk);
        end
        $display("FIGURE entering_wait_cycles %0d", longest);
        if (longest > 144)
            bench_fail($sformatf("entering packet waited %0d cycles behind the through stream, bound 144", longest));

        // seam stopped past the withholding
        far_stop_mode[0] = 2;
        send_packets(4, 1, 9, 1, 0, 0);
        repeat (250) @(negedge core_clk);
        far_stop_mode[0] = 0;
        feed_all(1'b0);
        drain(4000);

        // last free place on every transmit output, every input local once and through once
        for (int s = 0; s < 8; s++)
            for (int d = 0; d < 4; d++)
                if (scoreboard.route[s][d] != d) reg_write(0, route_address(s, d), d);
        for (int s = 0; s < 8; s++) begin
            reg_write(0, 'h20 + s, 0);
            reg_write(0, 'h20 + (s + 1) % 8, 1);
            for (int n = 0; n < 4; n++) last_place(n, s, (s + 1) % 8);
        end

        // turn and code 3 wait like local
        for (int code = 2; code < 4; code++) begin
            reg_write(0, 'h24, code);
            reg_write(0, 'h25, 1);
            for (int n = 0; n < 4; n++) last_place(n, 4, 5);
        end
        drain(1000);

        // through heads alone at a full ejection output, each receive input once
        longest = 0;
        for (int p = 0; p < 4; p++) eject_through_alone(p, (p + 3) % 4, longest);
        $display("FIGURE eject_through_wait_cycles %0d", longest);
        if (longest > 24)
            bench_fail($sformatf("a place freed on a full ejection output reached the waiting through head's far transmitter after %0d cycles, bound 24", longest));
        check_quiet();
    endtask

    // In test mode every domain runs on the rising edge of scan_clk, so a head that the
    // tester presents just after one edge is captured at the next. The latency table then
    // puts it on mo0_flit at the tenth edge, or the eleventh with the synchronizer phase.
    task automatic scan_capture();
        flit_queue_t packet;
        logic [65:0] expected;
        int          edges;
        packet = make_packet(0, 1, 0, 0, 0);
        expected = {1'b1, 1'b1, packet[0].data};
        @(posedge scan_clk);
        #1.0;
        tester_flit = packet[0];
        tester_valid = 1'b1;
        tester_on = 1'b1;
        edges = 0;
        while (!mo_valid[0] && edges < 16) begin
            @(posedge scan_clk);
            #1.0;
            tester_valid = 1'b0;
            edges++;
        end
        tester_on = 1'b0;
        if (edges < 10 || edges > 11 || mo_flit[0] !== expected)
            bench_fail($sformatf("test mode: head on si0 reached mo0 at scan_clk edge %0d as %s, expected edge 10 or 11 as %s",
                                 edges, flit_text(mo_flit[0]), flit_text(expected)));
    endtask

    // We leave test mode with every domain in reset, as after power-up. The resets
    // act on scan_clk first, so the seam outputs are already reset when test_mode drops.
    task automatic scan_exit();
        scoreboard.core_reset_assert();
        core_in_reset = 1'b1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        u_ring.listening = 1'b0;
        for (int n = 0; n < 4; n++) begin
            rx_in_reset[n] = 1'b1;
            rx_rst_n[n] = 1'b0;
            rate_generation[n]++;
        end
        #40.0;
        test_mode_settled = 1'b0;
        test_mode = 1'b0;
        test_mode_on = 1'b0;
        core_reset_settled = 1'b1;
        for (int n = 0; n < 4; n++) rx_reset_settled[n] = 1'b1;
        #170.0;

        // release as at start-up
        core_reset_settled = 1'b0;
        for (int n = 0; n < 4; n++) begin
            rx_reset_settled[n] = 1'b0;
            rate_register[n] = 0;
            tx_rate_expect[n] = 0;
            tx_rate_settled[n] = 1'b1;
        end
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        scoreboard.core_reset_release();
        scan_running = 1'b0;
        for (int n = 0; n < 4; n++) excuse_stop(n, 80.0);
        #3.0;
        for (int n = 0; n < 4; n++) begin
            rx_rst_n[n] = 1'b1;
            rx_in_reset[n] = 1'b0;
        end
        #30.0;
        clock_checks_on = 1'b1;
        u_ring.listening = 1'b1;
        repeat (40) @(negedge core_clk);
    endtask

    task automatic run_regs();
        int pattern;
        int unmapped_top [6] = '{'h29, 'h2F, 'h44, 'h7F, 'h80, 'hFF};
        int after_scan_top [6] = '{'h00, 'h1F, 'h21, 'h27, 'h28, 'h31};

        // reset values
        for (int a = 0; a < 'h29; a++) reg_check(0, a);
        for (int a = 'h30; a < 'h44; a++) reg_check(0, a);
        foreach (unmapped_top[i]) reg_check(0, unmapped_top[i]);
        for (int n = 0; n < 4; n++) begin
            reg_check(n + 1, 0);
            reg_check(n + 1, 1);
            reg_check(n + 1, 2);
            reg_check(n + 1, 'hFF);
        end

        // complementary patterns
        for (int pass = 0; pass < 2; pass++) begin
            for (int a = 0; a < 'h20; a++) begin
                pattern = (a * 5 + 3) & 7;
                if (pass == 1) pattern = ~pattern & 7;
                reg_write(0, a, pattern | ($urandom_range(255) & 'hF8));
            end
            for (int a = 'h20; a < 'h28; a++) begin
                pattern = (a + 1) & 3;
                if (pass == 1) pattern = ~pattern & 3;
                reg_write(0, a, pattern | ($urandom_range(255) & 'hFC));
            end
            reg_write(0, 'h28, (pass == 0) ? 'hFE : 'h01);
            for (int n = 0; n < 4; n++) reg_write(n + 1, 0, (pass == 0) ? 'hFF : 'hFE);
            if (pass == 0) begin
                reg_write(0, 'h29, 'hFF);
                reg_write(0, 'h44, 'hFF);
                reg_write(0, 'h31, 'hFF);
                for (int n = 0; n < 4; n++) begin
                    reg_write(n + 1, 1, 'hFF);
                    reg_write(n + 1, 2, 'hFF);
                end
            end
            repeat (40) @(negedge core_clk);
            for (int a = 0; a < 'h29; a++) reg_check(0, a);
            for (int n = 0; n < 4; n++) begin
                reg_check(n + 1, 0);
                reg_check(n + 1, 1);
            end
            if (pass == 0) begin
                reg_check(0, 'h29);
                reg_check(0, 'h44);
                reg_check(0, 'h31);
                for (int n = 0; n < 4; n++) reg_check(n + 1, 2);
            end
        end

        // frames that no node takes
        ring_access(1'b0, 5, 'h00, 'h3C, pattern);
        ring_access(1'b0, 6, 'h01, 'hC3, pattern);
        ring_access(1'b1, 9, 'h21, 'h02, pattern);
        ring_access(1'b1, 31, 'h00, 'h07, pattern);
        ring_access(1'b1, 0, 'h00, 'h05, pattern, 1'b1);
        ring_access(1'b1, 2, 'h00, 'h01, pattern, 1'b1);
        reg_check(0, 'h21);
        reg_check(0, 'h00);
        reg_check(2, 'h00);

        // quiet seam in test mode
        check_quiet();
        clock_checks_on = 1'b0;
        scan_running = 1'b1;
        #1.3;
        test_mode = 1'b1;
        test_mode_on = 1'b1;
        #30.0;
        test_mode_settled = 1'b1;

        // capture, then shift
        scan_capture();
        #200.0;
        scan_en = 1'b1;
        #400.0;
        scan_en = 1'b0;
        #200.0;

        // functional again, from reset values
        scan_exit();
        foreach (after_scan_top[i]) reg_check(0, after_scan_top[i]);
        for (int n = 0; n < 4; n++) begin
            reg_check(n + 1, 0);
            reg_check(n + 1, 1);
        end
        check_quiet();
    endtask

    // main sequence
    initial begin : main
        int  seed;
        real period;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        if ($value$plusargs("period_ns=%f", period)) er_tb_pkg::core_period_ns = period;
        scoreboard = new();

        case (test_name)
            "half": er_tb_pkg::rx_half_ns = '{1.0, 1.0, 1.0, 1.0};
            "rate_switch", "latency": er_tb_pkg::rx_half_ns = '{0.502, 0.4985, 0.5045, 0.4975};
            "stop_switch", "order_stop": er_tb_pkg::rx_half_ns = '{0.5, 0.4985, 0.5015, 0.5025};
            default: ;
        endcase
        watchdog_ns = (test_name == "regs" || test_name == "order_stop" || test_name == "latency") ? 150000.0 : 60000.0;
        clocks_started = 1'b1;

        start_up();
        case (test_name)
            "workload":    run_workload();
            "half":        run_half();
            "rate_switch": run_rate_switch();
            "reset_core":  run_reset_core();
            "reset_rx":    run_reset_rx();
            "reset_ring":  run_reset_ring();
            "stop_switch": run_stop_switch();
            "order_stop":  run_order_stop();
            "framing":     run_framing();
            "latency":     run_latency();
            "starve":      run_starve();
            "regs":        run_regs();
            default:       bench_fail($sformatf("unknown test %s", test_name));
        endcase

        $display("delivered %0d packets, %0d lost to resets, completions %0d %0d %0d %0d, pads %0d, tx_clk pauses %0d",
                 scoreboard.packets_delivered, scoreboard.packets_lost, scoreboard.completed[0], scoreboard.completed[1], scoreboard.completed[2], scoreboard.completed[3],
                 pads_checked, tx_pauses);
        $display("flits after a stop: far transmitter %0d, ours %0d", far_after_stop_max, tx_stop_flits_max);
        $display("our heads checked against the sender rule %0d, longest tail wait %0d tx_clk cycles, our stop checked against the places %0d times",
                 tx_heads_checked, tx_tail_wait_max, places_checks);
        $display("short drops of our stop after 10 cycles high, seen on the far side %0d, with a second head %0d", far_long_drops, far_double_pulse_heads);
        $display("seam outputs timed against tx_clk %0d times, receive resets followed to the seam %0d times", launch_phase_checks, rx_reset_seam_checks);
        $display("seam outputs held in core reset checked %0d times, flits launched in it %0d before its third core edge and %0d (%0d heads) after",
                 core_reset_seam_checks, core_reset_window_flits, core_reset_late_flits, core_reset_late_heads);
        $display("FIGURE cycles %0d", core_cycles);
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
