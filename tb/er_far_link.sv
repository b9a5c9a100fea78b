`timescale 1ns/1ps
// Far die of one channel, sending on rx_clk and receiving on our forwarded clock
module er_far_link #(
    parameter int CHANNEL = 0
) (
    input  logic        rx_clk,
    output logic [63:0] si_data,
    output logic        si_valid,
    output logic        si_head,
    output logic        si_tail,
    output logic        si_stop,
    input  logic        tx_clk,
    input  logic [63:0] so_data,
    input  logic        so_valid,
    input  logic        so_head,
    input  logic        so_tail,
    input  logic        so_stop
);
    import er_tb_pkg::*;
    import er_ref_model::*;

    initial begin
        si_data = 64'd0;
        si_valid = 1'b0;
        si_head = 1'b0;
        si_tail = 1'b0;
        si_stop = 1'b0;
    end

    // The far transmitter captures our stop on the forwarded clock and synchronizes it with
    // two flops on its own clock, as our design does. It frames its queue by the length bit
    // of each head and reads the stop only ahead of a head.
    localparam int WINDOW = 11;
    localparam int STEADY_LOW = 6;

    logic stop_capture = 1'b1;
    logic stop_first = 1'b1;
    logic stop_seen = 1'b1;
    int   low_cycles = 0;
    int   last_head_age = WINDOW;
    int   previous_head_age = WINDOW;
    int   packet_left = 0;
    int   pads_left = 0;
    int   launched_after_stop = 0;
    bit   far_muted = 1'b0;
    int   since_launch = 0;
    int   low_run = 0;
    int   high_run = 0;
    int   heads_in_run = 0;
    int   high_before_run = 0;

    always @(posedge tx_clk) stop_capture <= so_stop;

    always @(negedge rx_clk) begin
        flit_t f;
        bit    send;
        bit    head;
        bit    head_ok;
        int    low_now;

        // A pad at the front of the queue stands for a reset of the far transmitter: it
        // drops the packet it was sending and starts again from its reset state.
        if (far_queue[CHANNEL].size() > 0 && pads_left == 0 && far_queue[CHANNEL][0] == pad_flit()) begin
            packet_left = 0;
            pads_left = 8;
            last_head_age = WINDOW;
            previous_head_age = WINDOW;
            low_cycles = 0;
            stop_first = 1'b1;
            stop_seen = 1'b1;
        end

        // sender rule
        low_now = stop_seen ? 0 : ((low_cycles == STEADY_LOW) ? STEADY_LOW : low_cycles + 1);
        head_ok = !stop_seen && (last_head_age == WINDOW || (previous_head_age == WINDOW && low_now == STEADY_LOW));
        if (so_stop && far_mute_on_stop[CHANNEL]) far_muted = 1'b1;
        if (!far_mute_on_stop[CHANNEL]) far_muted = 1'b0;
        far_muted_now[CHANNEL] = far_muted;
        since_launch++;

        send = 1'b0;
        head = 1'b0;
        if (far_queue[CHANNEL].size() > 0 && since_launch >= far_spacing[CHANNEL] && $urandom_range(99) >= far_gap_percent[CHANNEL]) begin
            f = far_queue[CHANNEL][0];
            if (packet_left > 0) begin
                send = 1'b1;
            end else if (pads_left > 0 && f == pad_flit()) begin
                send = !stop_seen;
            end else if (f.head) begin
                send = head_ok && !far_muted;
                head = 1'b1;
            end else begin
                send = !stop_seen && !far_muted;
            end
        end

        if (send) begin
            void'(far_queue[CHANNEL].pop_front());
            since_launch = 0;
            if (packet_left > 0) packet_left--;
            else if (head) packet_left = f.data[10] ? 8 : 0;
            else if (pads_left > 0 && f == pad_flit()) pads_left--;
            si_valid <= 1'b1;
            si_head <= f.head;
            si_tail <= f.tail;
            si_data <= f.data;
            far_launched[CHANNEL]++;
            if (head) far_heads[CHANNEL]++;
            scoreboard.input_flit(CHANNEL, f, $realtime + rx_half_ns[CHANNEL]);
            if (so_stop) begin
                launched_after_stop++;
                if (launched_after_stop > far_after_stop_max) far_after_stop_max = launched_after_stop;
                if (launched_after_stop > 12)
                    bench_fail($sformatf("si%0d: far transmitter launched %0d flits after so%0d_stop rose", CHANNEL, launched_after_stop, CHANNEL));
            end
        end else begin
            si_valid <= 1'b0;
            si_head <= 1'($urandom);
            si_tail <= 1'($urandom);
            si_data <= {$urandom, $urandom};
        end
        if (!so_stop) launched_after_stop = 0;

        // A 2-cycle pulse of our stop can reach the far side one transmit cycle longer when
        // the clocks drift, and the rule then lets a second head through. We count short
        // drops after a long stop, which at the pins look the same as a place returned.
        if (stop_seen) begin
            if (low_run >= 3 && low_run <= 4 && high_before_run >= 10) begin
                far_long_drops++;
                if (heads_in_run >= 2) far_double_pulse_heads++;
            end
            low_run = 0;
            heads_in_run = 0;
            high_run++;
        end else begin
            if (low_run == 0) begin
                high_before_run = high_run;
                high_run = 0;
            end
            low_run++;
            if (send && head) heads_in_run++;
        end

        // window and stop synchronizer
        if (send && head) begin
            previous_head_age = (last_head_age == WINDOW) ? WINDOW : last_head_age + 1;
            last_head_age = 0;
        end else begin
            if (last_head_age < WINDOW) last_head_age++;
            if (previous_head_age < WINDOW) previous_head_age++;
        end
        low_cycles = low_now;
        stop_seen = stop_first;
        stop_first = stop_capture;
    end

    // far receiver stop, launched on its transmit clock
    int  stop_hold = 0;
    real stop_rise_ns = -1.0;
    real stop_fall_ns = -1.0;
    int  stop_episode_flits = 0;

    always @(negedge rx_clk) begin
        logic next;
        next = 1'b0;
        case (far_stop_mode[CHANNEL])
            1: begin
                if (stop_hold > 0) begin
                    stop_hold--;
                    next = 1'b1;
                end else if (!si_stop && $urandom_range(999) < far_stop_permille[CHANNEL]) begin
                    stop_hold = $urandom_range(far_stop_longest[CHANNEL]);
                    next = 1'b1;
                end
            end
            2: next = 1'b1;
            default: next = 1'b0;
        endcase
        if (next && !si_stop) begin
            stop_rise_ns = $realtime;
            stop_episode_flits = 0;
        end
        if (!next && si_stop) stop_fall_ns = $realtime;
        si_stop <= next;
    end

    // far receiver and transmit checks
    real    launch_ns = 0.0;
    real    rise_ns = -1.0;
    real    edge_ns = -1.0;
    logic [1:0] stop_history = 2'b00;
    int     stop_required = 0;

    always @(negedge tx_clk) launch_ns = $realtime;

    always @(tx_clk) begin
        if (clock_checks_on && !test_mode_on && !scan_running && edge_ns >= 0.0 && $realtime - edge_ns < 0.450 - 1.0e-6)
            bench_fail($sformatf("tx_clk%0d: phase of %0.3f ns", CHANNEL, $realtime - edge_ns));
        edge_ns = $realtime;
    end

    always @(posedge tx_clk) begin
        flit_t f;
        real   interval;
        real   expected;
        int    errors;
        interval = (rise_ns >= 0.0) ? $realtime - rise_ns : 0.0;
        if (clock_checks_on && !test_mode_on && !scan_running && rise_ns >= 0.0) begin
            if (tx_rate_settled[CHANNEL]) begin
                expected = core_period_ns * (tx_rate_expect[CHANNEL] + 1);
                if (interval < expected - 0.002 || interval > expected + 0.002)
                    bench_fail($sformatf("tx_clk%0d: period %0.3f ns at rate %0d", CHANNEL, interval, tx_rate_expect[CHANNEL]));
            end
            if (interval > 8.0 * core_period_ns + 0.002)
                bench_fail($sformatf("tx_clk%0d: paused for %0.3f ns", CHANNEL, interval));
            if (interval > 2.5 * core_period_ns) begin
                if (core_in_reset && reset_at_half[CHANNEL]) begin
                    $display("tx_clk%0d: half rate for %0.3f ns of core reset, then paused for %0.3f ns", CHANNEL, rise_ns - core_reset_fall_ns, interval);
                    if (rise_ns - core_reset_fall_ns < 10.0 * core_period_ns - 0.01)
                        bench_fail($sformatf("tx_clk%0d: paused %0.3f ns after core_rst_n fell at half rate, before 12 cycles of reset", CHANNEL, rise_ns - core_reset_fall_ns));
                    else if (rise_ns - core_reset_fall_ns > 16.0 * core_period_ns + 0.01)
                        bench_fail($sformatf("tx_clk%0d: half rate for %0.3f ns after core_rst_n fell, beyond 2 synchronizer cycles, 12 cycles of reset and one of core_div2", CHANNEL, rise_ns - core_reset_fall_ns));
                    reset_at_half[CHANNEL] = 1'b0;
                end
                if (stop_history != 2'b11)
                    bench_fail($sformatf("so%0d_stop not high for two cycles before the tx_clk pause (history %b)", CHANNEL, stop_history));
                stop_required = 3;
                tx_pauses++;
            end
        end
        if (scan_running) stop_required = 0;
        if (stop_required > 0) begin
            if (!so_stop) bench_fail($sformatf("so%0d_stop low within three cycles after the tx_clk pause", CHANNEL));
            stop_required--;
        end
        stop_history = {stop_history[0], so_stop};
        rise_ns = $realtime;

        rx_reset_check();
        if (so_valid && !scan_running) begin
            far_captured[CHANNEL]++;
            if (stop_rise_ns >= 0.0 && launch_ns > stop_rise_ns && (si_stop || (stop_fall_ns > stop_rise_ns && launch_ns < stop_fall_ns))) begin
                stop_episode_flits++;
                if (stop_episode_flits > tx_stop_flits_max) tx_stop_flits_max = stop_episode_flits;
            end
        end
        sender_check();
        places_check();
        f.tail = so_tail;
        f.head = so_head;
        f.data = so_data;
        if (core_reset_held()) begin
            core_reset_check(f);
        end else if (so_valid && !scan_running) begin
            errors = error_count;
            if (core_reset_window()) core_reset_window_flits++;
            scoreboard.seam_capture(CHANNEL, f, $realtime);
            if (error_count > errors && core_reset_window())
                $display("so%0d: that flit was launched %0.3f ns after core_rst_n fell", CHANNEL, launch_ns - core_reset_fall_ns);
        end
    end

    // core reset to the seam outputs
    // Flits launched ahead of the reset's third core_clk edge go to the scoreboard,
    // which allows only the rest of what was in flight. From the first launch edge at
    // or after that core edge until the release nothing is sent and the stop is high.
    real core_reset_valid_failed_ns = -1.0;
    real core_reset_stop_failed_ns = -1.0;

    function automatic bit core_reset_window();
        return launch_ns >= core_reset_fall_ns && launch_ns < core_reset_sync_ns - 0.0005;
    endfunction

    function automatic bit core_reset_held();
        return phase_checked() && launch_ns >= core_reset_sync_ns - 0.0005 && launch_ns < core_reset_rise_ns;
    endfunction

    task automatic core_reset_check(flit_t f);
        core_reset_seam_checks++;
        if (!so_valid && so_stop) return;
        if (so_valid) core_reset_late_flits++;
        if (so_valid && so_head) core_reset_late_heads++;

        // first of each kind in one reset
        if (so_valid && core_reset_valid_failed_ns != core_reset_fall_ns) begin
            core_reset_valid_failed_ns = core_reset_fall_ns;
            bench_fail($sformatf("so%0d: flit %s launched %0.3f ns after core_rst_n fell, past its third core_clk edge at %0.3f ns",
                                 CHANNEL, flit_text(f), launch_ns - core_reset_fall_ns, core_reset_sync_ns - core_reset_fall_ns));
        end
        if (!so_stop && core_reset_stop_failed_ns != core_reset_fall_ns) begin
            core_reset_stop_failed_ns = core_reset_fall_ns;
            bench_fail($sformatf("so%0d_stop low at a launch %0.3f ns after core_rst_n fell, past its third core_clk edge at %0.3f ns",
                                 CHANNEL, launch_ns - core_reset_fall_ns, core_reset_sync_ns - core_reset_fall_ns));
        end
    endtask

    // Our transmitter against the sender rule. We repeat our capture of si_stop and its
    // two synchronizer flops on the same edges. Where an rx_clk edge and a transmit edge
    // coincide, either value may be sampled, so we keep the lower one: the mirrored stop
    // is then never above ours, and a head it forbids is a real error.
    logic mirror_capture = 1'b1;
    logic mirror_capture_before = 1'b1;
    real  mirror_capture_ns = -1.0;
    logic mirror_first = 1'b1;
    logic mirror_seen = 1'b1;
    int   mirror_low = 0;
    int   mirror_last_age = WINDOW;
    int   mirror_previous_age = WINDOW;
    bit   mirror_head_ok = 1'b1;
    bit   mirror_pad_ok = 1'b1;
    real  mirror_edge_ns = -1.0;
    int   sent_left = 0;
    bit   reset_holds_heads = 1'b0;

    always @(posedge rx_clk) begin
        mirror_capture_before = mirror_capture;
        mirror_capture = si_stop;
        mirror_capture_ns = $realtime;
        if (mirror_edge_ns == $realtime) mirror_first = mirror_first & mirror_capture;
    end

    // our launch edge
    always @(negedge tx_clk) begin
        logic sample;
        int   low_now;
        tx_edges[CHANNEL]++;
        low_now = mirror_seen ? 0 : ((mirror_low == STEADY_LOW) ? STEADY_LOW : mirror_low + 1);
        mirror_head_ok = !mirror_seen && (mirror_last_age == WINDOW || (mirror_previous_age == WINDOW && low_now == STEADY_LOW));
        mirror_pad_ok = !mirror_seen;
        mirror_low = low_now;
        sample = mirror_capture;
        if (mirror_capture_ns == $realtime) sample = mirror_capture & mirror_capture_before;
        mirror_seen = mirror_first;
        mirror_first = sample;
        mirror_edge_ns = $realtime;
    end

    function automatic string mirror_text();
        return $sformatf("stop seen %0d, last head %0d, previous head %0d, low %0d cycles",
                         mirror_seen, mirror_last_age, mirror_previous_age, mirror_low);
    endfunction

    task automatic sender_check();
        bit head;
        bit checked;
        head = 1'b0;
        checked = phase_checked() && !core_in_reset;
        if (!checked) sent_left = 0;
        if (so_valid && checked) begin
            if (sent_left > 0) begin
                sent_left--;
            end else if (so_head) begin
                head = 1'b1;
                sent_left = so_data[10] ? 8 : 0;
                tx_heads_checked++;
                if (!mirror_head_ok)
                    bench_fail($sformatf("so%0d: head launched at %0.3f ns against the sender rule (%s at the launch edge)", CHANNEL, launch_ns, mirror_text()));
                if (reset_holds_heads)
                    bench_fail($sformatf("so%0d: head launched at %0.3f ns under rx_rst_n%0d", CHANNEL, launch_ns, CHANNEL));
            end else if (!mirror_pad_ok) begin
                bench_fail($sformatf("so%0d: flit outside a packet launched at %0.3f ns with si%0d_stop seen high", CHANNEL, launch_ns, CHANNEL));
            end
        end
        if (head) begin
            mirror_previous_age = (mirror_last_age == WINDOW) ? WINDOW : mirror_last_age + 1;
            mirror_last_age = 0;
        end else begin
            if (mirror_last_age < WINDOW) mirror_last_age++;
            if (mirror_previous_age < WINDOW) mirror_previous_age++;
        end
    endtask

    // Our stop against an upper bound of the places counted. A place may be taken from
    // the capture of its head, and is surely back three rx_clk cycles after the packet's
    // tail left the chip, since the top took it before that.
    real places_over_ns = 0.0;
    real places_seen_ns = 0.0;

    task automatic places_check();
        real window;
        if (scoreboard == null) return;
        if (scoreboard.places_over(CHANNEL, places_seen_ns, $realtime, 6.0 * rx_half_ns[CHANNEL] + 0.5)) places_over_ns = $realtime;
        places_seen_ns = $realtime;
        window = 2.0 * rx_half_ns[CHANNEL] + 3.0 * core_period_ns * (tx_rate_expect[CHANNEL] + 1) + 1.0;
        if (phase_checked() && !core_in_reset && !rx_in_reset[CHANNEL] && tx_rate_settled[CHANNEL]
            && $realtime > stop_excused_ns[CHANNEL] && $realtime - places_over_ns > window) begin
            places_checks++;
            if (so_stop) bench_fail($sformatf("so%0d_stop high with at most 2 packets counted in the receive path", CHANNEL));
        end
    endtask

    // launch phase
    // In zero-delay simulation a launch and the clock edge behind it share one
    // timestamp, so each change is measured against the rising edges on both
    // sides of it. A change at a rising edge fails whichever runs first.
    real change_ns = -1.0;
    real last_rise_ns = -1.0;
    bit  change_open = 1'b0;

    function automatic bit phase_checked();
        return clock_checks_on && !test_mode_on && !scan_running;
    endfunction

    function automatic real rise_margin_ns();
        return 0.25 * core_period_ns * (tx_rate_settled[CHANNEL] ? tx_rate_expect[CHANNEL] + 1 : 1);
    endfunction

    always @(so_data or so_valid or so_head or so_tail or so_stop) begin
        if (phase_checked()) begin
            if (last_rise_ns >= 0.0 && $realtime - last_rise_ns < rise_margin_ns())
                bench_fail($sformatf("so%0d changed %0.3f ns after a rising edge of tx_clk%0d", CHANNEL, $realtime - last_rise_ns, CHANNEL));
            change_ns = $realtime;
            change_open = 1'b1;
            launch_phase_checks++;
        end
    end

    always @(posedge tx_clk) begin
        if (change_open && phase_checked() && $realtime - change_ns < rise_margin_ns())
            bench_fail($sformatf("so%0d changed %0.3f ns before a rising edge of tx_clk%0d", CHANNEL, $realtime - change_ns, CHANNEL));
        change_open = 1'b0;
        last_rise_ns = $realtime;
    end

    // rx_rst_n to the seam outputs
    // The reset takes two rx_clk edges through its synchronizer and sets the
    // stop request and the captured si_stop at the third. Both cross in two
    // tx_clk cycles, so from the third edge of the transmit domain so_stop is
    // high and no head is launched; the rest of a packet still goes out.
    real rx_reset_seen_ns = -1.0;
    real rx_reset_third_ns = -1.0;
    int  rx_reset_rx_edges = 3;
    int  rx_reset_tx_edges = -1;

    always @(posedge rx_clk) begin
        if (rx_reset_fall_ns[CHANNEL] != rx_reset_seen_ns) begin
            rx_reset_seen_ns = rx_reset_fall_ns[CHANNEL];
            rx_reset_rx_edges = phase_checked() ? 0 : 3;
            rx_reset_tx_edges = -1;
        end
        if (rx_reset_rx_edges < 3 && rx_in_reset[CHANNEL] && $realtime > rx_reset_seen_ns + 0.0005) begin
            rx_reset_rx_edges++;
            if (rx_reset_rx_edges == 3) begin
                rx_reset_third_ns = $realtime;
                rx_reset_tx_edges = 0;
            end
        end
    end

    always @(negedge tx_clk) begin
        if (rx_reset_tx_edges >= 0 && rx_reset_tx_edges < 3 && $realtime > rx_reset_third_ns + 0.0005)
            rx_reset_tx_edges++;
    end

    task automatic rx_reset_check();
        if (rx_reset_tx_edges == 3) begin
            if (phase_checked() && rx_in_reset[CHANNEL]) begin
                rx_reset_seam_checks++;
                reset_holds_heads = 1'b1;
                if (!so_stop)
                    bench_fail($sformatf("so%0d_stop low three tx_clk%0d cycles after rx_rst_n%0d reached the receive path", CHANNEL, CHANNEL, CHANNEL));
            end
            rx_reset_tx_edges = -1;
        end
        if (!rx_in_reset[CHANNEL]) reset_holds_heads = 1'b0;
    endtask

endmodule
