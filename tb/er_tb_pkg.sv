`timescale 1ns/1ps
// Flit types, shared bench state and packet builders
package er_tb_pkg;

    typedef struct packed {
        logic        tail;
        logic        head;
        logic [63:0] data;
    } flit_t;

    typedef flit_t flit_queue_t[$];

    typedef struct packed {
        logic [7:0] header;
        logic [7:0] address;
        logic [7:0] data;
        int         latency;
    } frame_t;

    // error accounting
    int error_count = 0;

    function automatic void bench_fail(string message);
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        error_count++;
        if (error_count >= 6) begin
            $display("BENCH FAIL: stopping after %0d errors", error_count);
            $finish;
        end
    endfunction

    function automatic string flit_text(flit_t f);
        return $sformatf("{tail %0d head %0d data %016h}", f.tail, f.head, f.data);
    endfunction

    // clocks and modes, set by the bench top
    real core_period_ns = 1.0;
    real rx_half_ns [4] = '{0.5, 0.5, 0.5, 0.5};
    bit  core_in_reset = 1'b1;
    bit  core_reset_settled = 1'b0;
    bit  test_mode_on = 1'b0;
    bit  test_mode_settled = 1'b0;
    bit  clock_checks_on = 1'b0;
    bit  rx_in_reset [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
    bit  rx_reset_settled [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    real rx_reset_fall_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
    int  tx_rate_expect [4] = '{0, 0, 0, 0};
    bit  tx_rate_settled [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
    real core_reset_fall_ns = -1.0;

    // The transmit stages launch nothing from their first edge at or after the third
    // core_clk rising edge of a core reset until its release. Both stand far in the
    // future until they are known.
    real core_reset_sync_ns = -1.0;
    real core_reset_rise_ns = -1.0;

    bit  reset_at_half [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

    // Shifting leaves every register undefined until the next reset, so the checks that
    // follow the design's state stand down from test entry until that reset ends.
    bit  scan_running = 1'b0;

    // Our stop may be high for reasons other than places: a rate switch, a reset of
    // either side. Each sets the time up to which the place check stands down.
    real stop_excused_ns [4] = '{0.0, 0.0, 0.0, 0.0};

    function automatic void excuse_stop(int channel, real span_ns);
        if ($realtime + span_ns > stop_excused_ns[channel]) stop_excused_ns[channel] = $realtime + span_ns;
    endfunction

    // far die, per channel
    flit_t far_queue [4][$];
    int  far_gap_percent [4] = '{0, 0, 0, 0};
    int  far_stop_mode [4] = '{0, 0, 0, 0};
    int  far_stop_permille [4] = '{0, 0, 0, 0};
    int  far_stop_longest [4] = '{0, 0, 0, 0};
    bit  far_mute_on_stop [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    bit  far_muted_now [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    int  far_spacing [4] = '{1, 1, 1, 1};
    longint far_launched [4] = '{0, 0, 0, 0};
    longint far_captured [4] = '{0, 0, 0, 0};
    longint far_heads [4] = '{0, 0, 0, 0};
    int  far_after_stop_max = 0;
    int  far_double_pulse_heads = 0;
    int  far_long_drops = 0;
    int  tx_stop_flits_max = 0;
    longint tx_edges [4] = '{0, 0, 0, 0};
    longint tx_heads_checked = 0;
    int  tx_tail_wait_max = 0;
    longint places_checks = 0;
    int  pads_checked = 0;
    int  tx_pauses = 0;
    longint launch_phase_checks = 0;
    int  rx_reset_seam_checks = 0;
    longint core_reset_seam_checks = 0;
    int  core_reset_window_flits = 0;
    int  core_reset_late_flits = 0;
    int  core_reset_late_heads = 0;

    // mesh side, per port
    flit_t mesh_queue [4][$];
    bit  mesh_flush [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    int  mesh_gap_percent [4] = '{0, 0, 0, 0};
    int  mesh_ready_mode [4] = '{0, 0, 0, 0};
    int  mesh_ready_percent [4] = '{100, 100, 100, 100};
    longint mesh_accepted [4] = '{0, 0, 0, 0};
    longint mesh_taken [4] = '{0, 0, 0, 0};

    // packet builders
    int sequence_next [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

    function automatic logic [63:0] head_data(int source, int length, int dx, int dy, int ep);
        logic [63:0] data;
        data = {$urandom, $urandom};
        data[63:61] = source[2:0];
        data[60:45] = sequence_next[source][15:0];
        sequence_next[source]++;
        data[12:11] = ep[1:0];
        data[10] = (length == 9);
        data[9:5] = dy[4:0];
        data[4:0] = dx[4:0];
        return data;
    endfunction

    function automatic logic [63:0] body_data();
        logic [63:0] data;
        data = {$urandom, $urandom};
        if (data == 64'd0) data = 64'd1;
        return data;
    endfunction

    function automatic flit_queue_t make_packet(int source, int length, int dx, int dy, int ep);
        flit_queue_t packet;
        flit_t f;
        f.data = head_data(source, length, dx, dy, ep);
        f.head = 1'b1;
        f.tail = (length == 1);
        packet.push_back(f);
        for (int k = 1; k < length; k++) begin
            f.data = body_data();
            f.head = 1'b0;
            f.tail = (k == length - 1);
            packet.push_back(f);
        end
        return packet;
    endfunction

    function automatic flit_t pad_flit();
        flit_t f;
        f = '0;
        return f;
    endfunction

    function automatic int saturate(int value);
        return (value > 255) ? 255 : value;
    endfunction

endpackage
