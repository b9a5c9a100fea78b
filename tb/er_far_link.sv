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
    // two flops on its own clock, as our design does.
    logic stop_capture = 1'b1;
    logic stop_first = 1'b1;
    logic stop_seen = 1'b1;
    int   launched_after_stop = 0;
    bit   far_muted = 1'b0;
    int   since_launch = 0;

    always @(posedge tx_clk) stop_capture <= so_stop;

    always @(negedge rx_clk) begin
        flit_t f;
        stop_first <= stop_capture;
        stop_seen <= stop_first;
        if (so_stop && far_mute_on_stop[CHANNEL]) far_muted = 1'b1;
        if (!far_mute_on_stop[CHANNEL]) far_muted = 1'b0;
        since_launch++;
        if (!stop_seen && !far_muted && since_launch >= far_spacing[CHANNEL] && far_queue[CHANNEL].size() > 0 && $urandom_range(99) >= far_gap_percent[CHANNEL]) begin
            since_launch = 0;
            f = far_queue[CHANNEL].pop_front();
            si_valid <= 1'b1;
            si_head <= f.head;
            si_tail <= f.tail;
            si_data <= f.data;
            far_launched[CHANNEL]++;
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
        real   period;
        real   tr;
        interval = (rise_ns >= 0.0) ? $realtime - rise_ns : 0.0;
        period = core_period_ns;
        if (clock_checks_on && !test_mode_on && !scan_running && rise_ns >= 0.0) begin
            if (tx_rate_settled[CHANNEL]) begin
                expected = core_period_ns * (tx_rate_expect[CHANNEL] + 1);
                period = expected;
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

        if (so_valid && !scan_running) begin
            far_captured[CHANNEL]++;
            if (si_stop || (stop_fall_ns > stop_rise_ns && launch_ns < stop_fall_ns)) begin
                if (stop_rise_ns >= 0.0 && launch_ns > stop_rise_ns) begin
                    tr = 2.0 * rx_half_ns[CHANNEL];
                    stop_episode_flits++;
                    if (stop_episode_flits > tx_stop_flits_max) tx_stop_flits_max = stop_episode_flits;
                    if (stop_episode_flits > 4)
                        bench_fail($sformatf("so%0d: flit %0d launched at %0.3f ns after si%0d_stop rose at %0.3f ns", CHANNEL, stop_episode_flits, launch_ns, CHANNEL, stop_rise_ns));
                    else if (tx_rate_settled[CHANNEL] && launch_ns > stop_rise_ns + tr + 3.0 * period + 0.01)
                        bench_fail($sformatf("so%0d: flit launched at %0.3f ns, later than one rx and three tx cycles after si%0d_stop rose at %0.3f ns", CHANNEL, launch_ns, CHANNEL, stop_rise_ns));
                end
            end
            f.tail = so_tail;
            f.head = so_head;
            f.data = so_data;
            scoreboard.seam_capture(CHANNEL, f, $realtime);
        end
    end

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
    // high and nothing is launched.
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

    always @(posedge tx_clk) begin
        if (rx_reset_tx_edges == 3) begin
            if (phase_checked() && rx_in_reset[CHANNEL]) begin
                rx_reset_seam_checks++;
                if (!so_stop || so_valid)
                    bench_fail($sformatf("so%0d_stop %0d so%0d_valid %0d three tx_clk%0d cycles after rx_rst_n%0d reached the receive path", CHANNEL, so_stop, CHANNEL, so_valid, CHANNEL, CHANNEL));
            end
            rx_reset_tx_edges = -1;
        end
    end

endmodule
