`timescale 1ns/1ps
// Rate switches of the routed er_channel under traffic, with routed delays
module rate_switch_gls_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real RX_PERIOD = 1.0;
    // An odd number of core periods, so that ring frames reach the rate
    // control at both phases of the divider.
    localparam real RING_PERIOD = 9.0;
    localparam real MIN_PHASE = 0.450;
    localparam integer DEPTH = 8192;

    // clocks and resets
    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg rx_rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #0.37;
        forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
    end

    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // design
    wire        tx_clk;
    wire [63:0] so_data;
    wire        so_valid;
    wire        so_head;
    wire        so_tail;
    wire        so_stop;
    reg  [63:0] si_data = 64'd0;
    reg         si_valid = 1'b0;
    reg         si_head = 1'b0;
    reg         si_tail = 1'b0;
    reg         si_stop = 1'b0;
    wire [65:0] rxf_flit;
    wire        rxf_valid;
    wire        rxf_pop;
    wire        rxf_done;
    wire        rxf_reset;
    reg  [65:0] txf_flit = 66'd0;
    reg         txf_valid = 1'b0;
    wire [1:0]  esc_free;
    reg  [7:0]  ring_in = 8'd0;
    wire [7:0]  ring_out;
    wire [11:0] scan_out;

    er_channel dut (
        .rx_clk     (rx_clk),
        .rx_rst_n   (rx_rst_n),
        .si_data    (si_data),
        .si_valid   (si_valid),
        .si_head    (si_head),
        .si_tail    (si_tail),
        .si_stop    (si_stop),
        .tx_clk     (tx_clk),
        .so_data    (so_data),
        .so_valid   (so_valid),
        .so_head    (so_head),
        .so_tail    (so_tail),
        .so_stop    (so_stop),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .rxf_flit   (rxf_flit),
        .rxf_valid  (rxf_valid),
        .rxf_pop    (rxf_pop),
        .rxf_done   (rxf_done),
        .rxf_reset  (rxf_reset),
        .txf_flit   (txf_flit),
        .txf_valid  (txf_valid),
        .esc_free   (esc_free),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .scan_clk   (1'b0),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (12'd0),
        .scan_out   (scan_out)
    );

    // results
    integer errors = 0;
    integer tx_checked = 0;
    integer rx_checked = 0;
    integer pads_seen = 0;

    task fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20) $display("RATE SWITCH GLS ERROR at %0.3f ns: %0s", $realtime, message);
        end
    endtask

    // pulse widths
    reg     measuring = 1'b0;
    real    mux_edge = -1.0;
    real    mux_high_min = 1.0e9;
    real    mux_low_min = 1.0e9;
    integer mux_pulses = 0;
    real    fwd_edge = -1.0;
    real    fwd_high_min = 1.0e9;
    real    fwd_low_min = 1.0e9;
    integer fwd_pulses = 0;
    real    fwd_rise = -1.0;
    real    pause_max = 0.0;
    integer half_periods = 0;
    integer full_periods = 0;

    always @(dut.tx_clk_mux) begin
        if (measuring) begin
            if (dut.tx_clk_mux !== 1'b0 && dut.tx_clk_mux !== 1'b1) begin
                fail("tx_clk_mux is unknown");
            end else if (mux_edge >= 0.0) begin
                mux_pulses = mux_pulses + 1;
                if (dut.tx_clk_mux === 1'b0 && $realtime - mux_edge < mux_high_min) mux_high_min = $realtime - mux_edge;
                if (dut.tx_clk_mux === 1'b1 && $realtime - mux_edge < mux_low_min) mux_low_min = $realtime - mux_edge;
                if ($realtime - mux_edge < MIN_PHASE && dut.tx_clk_mux === 1'b0)
                    fail($sformatf("tx_clk_mux high pulse of %0.3f ns", $realtime - mux_edge));
                if ($realtime - mux_edge < MIN_PHASE && dut.tx_clk_mux === 1'b1)
                    fail($sformatf("tx_clk_mux low pulse of %0.3f ns", $realtime - mux_edge));
            end
        end
        mux_edge = $realtime;
    end

    always @(tx_clk) begin
        if (measuring) begin
            if (tx_clk !== 1'b0 && tx_clk !== 1'b1) begin
                fail("tx_clk is unknown");
            end else if (fwd_edge >= 0.0) begin
                fwd_pulses = fwd_pulses + 1;
                if (tx_clk === 1'b0 && $realtime - fwd_edge < fwd_high_min) fwd_high_min = $realtime - fwd_edge;
                if (tx_clk === 1'b1 && $realtime - fwd_edge < fwd_low_min) fwd_low_min = $realtime - fwd_edge;
                if ($realtime - fwd_edge < MIN_PHASE && tx_clk === 1'b0)
                    fail($sformatf("tx_clk high pulse of %0.3f ns", $realtime - fwd_edge));
                if ($realtime - fwd_edge < MIN_PHASE && tx_clk === 1'b1)
                    fail($sformatf("tx_clk low pulse of %0.3f ns", $realtime - fwd_edge));
            end
        end
        fwd_edge = $realtime;
    end

    // tx_clk periods and pauses
    always @(posedge tx_clk) begin
        if (measuring && fwd_rise >= 0.0) begin
            if ($realtime - fwd_rise > pause_max) pause_max = $realtime - fwd_rise;
            if ($realtime - fwd_rise > 8.0 * CORE_PERIOD)
                fail($sformatf("tx_clk paused for %0.3f ns", $realtime - fwd_rise));
            if ($realtime - fwd_rise > 0.99 * CORE_PERIOD && $realtime - fwd_rise < 1.01 * CORE_PERIOD)
                full_periods = full_periods + 1;
            if ($realtime - fwd_rise > 1.99 * CORE_PERIOD && $realtime - fwd_rise < 2.01 * CORE_PERIOD)
                half_periods = half_periods + 1;
        end
        fwd_rise = $realtime;
    end

    // The core side is sampled and driven around the registers' clock edge,
    // measured at one flop behind the tree, as the top's registers would see it.
    real core_latency = -1.0;
    real core_pin_rise = 0.0;

    always @(posedge core_clk) core_pin_rise = $realtime;

    always @(posedge `RSW_RATE_FLOP.CLK) begin
        if (core_latency < 0.0 && core_pin_rise > 5.0) begin
            core_latency = $realtime - core_pin_rise;
            $display("RATE SWITCH GLS core register clock %0.3f ns behind the pin", core_latency);
        end
    end

    // transmit reference, every flit written into the escape stage
    reg [65:0] tx_expected [0:DEPTH-1];
    integer    tx_written = 0;
    integer    tx_read = 0;

    // receive reference, every flit the far transmitter launched
    reg [65:0] rx_expected [0:DEPTH-1];
    integer    rx_launched = 0;
    integer    rx_read = 0;

    // loopback from the far receiver to the far transmitter
    reg [65:0] loop_queue [0:DEPTH-1];
    integer    loop_in = 0;
    integer    loop_out = 0;

    // core-side traffic
    reg         traffic_on = 1'b0;
    reg         pop_enable = 1'b0;
    reg  [1:0]  free_seen;
    reg         head_last = 1'b0;
    integer     packet_left = 0;
    integer     flit_number = 0;
    reg  [65:0] flit;

    assign rxf_pop = rxf_valid & pop_enable;

    // A place goes back to the far transmitter with each packet's last flit.
    // The count moves with the other core-side inputs, after the register edge.
    reg  [3:0]  rx_remaining = 4'd0;
    reg         popped = 1'b0;
    reg         popped_long = 1'b0;

    assign rxf_done = rxf_pop & ((rx_remaining == 4'd0) ? ~rxf_flit[10] : (rx_remaining == 4'd1));

    always @(posedge core_clk) begin
        if (core_latency > 0.0) begin
            // sample just before the register edge
            #(core_latency > 0.1 ? core_latency - 0.1 : 0.0);
            free_seen = esc_free;
            if (rxf_valid === 1'b1 && rxf_pop === 1'b1) begin
                if (rx_read >= rx_launched) begin
                    fail("rxf_flit popped with no flit launched by the far transmitter");
                end else begin
                    if (rxf_flit !== rx_expected[rx_read % DEPTH])
                        fail($sformatf("rxf_flit %h, expected %h (flit %0d)", rxf_flit, rx_expected[rx_read % DEPTH], rx_read));
                    rx_read = rx_read + 1;
                    rx_checked = rx_checked + 1;
                end
            end
            if (rxf_reset !== 1'b0 && traffic_on) fail("rxf_reset high under traffic");
            popped = rxf_valid === 1'b1 && rxf_pop === 1'b1;
            popped_long = rxf_flit[10];

            // drive after the register edge
            #(core_latency > 0.1 ? 0.35 : core_latency + 0.25);
            if (rxf_reset === 1'b1)
                rx_remaining = 4'd0;
            else if (popped)
                rx_remaining = (rx_remaining == 4'd0) ? (popped_long ? 4'd8 : 4'd0) : rx_remaining - 4'd1;
            pop_enable = ($random & 7) != 0;
            txf_valid = 1'b0;
            txf_flit = 66'd0;
            if (packet_left > 0) begin
                if (($random & 15) != 0) begin
                    flit_number = flit_number + 1;
                    flit = {packet_left == 1, 1'b0, $random, flit_number};
                    txf_flit = flit;
                    txf_valid = 1'b1;
                    packet_left = packet_left - 1;
                end
                head_last = 1'b0;
            end else if (traffic_on && free_seen > head_last && ($random & 15) != 0) begin
                flit_number = flit_number + 1;
                flit[63:0] = {$random, flit_number[20:0], 11'd0};
                flit[10] = ($random & 3) != 0;
                flit[64] = 1'b1;
                flit[65] = !flit[10];
                txf_flit = flit;
                txf_valid = 1'b1;
                packet_left = flit[10] ? 8 : 0;
                head_last = 1'b1;
            end else begin
                head_last = 1'b0;
            end
            if (txf_valid) begin
                tx_expected[tx_written % DEPTH] = txf_flit;
                tx_written = tx_written + 1;
            end
        end
    end

    // far receiver on our forwarded clock
    always @(posedge tx_clk) begin
        if (core_rst_n && so_valid === 1'b1) begin
            if (pads_seen < 8) begin
                if (so_head !== 1'b0 || so_tail !== 1'b0 || so_data !== 64'd0)
                    fail($sformatf("pad flit %0d is %b %b %h", pads_seen, so_tail, so_head, so_data));
                pads_seen = pads_seen + 1;
            end else if (tx_read >= tx_written) begin
                fail($sformatf("so flit %b %b %h with none written", so_tail, so_head, so_data));
            end else begin
                if ({so_tail, so_head, so_data} !== tx_expected[tx_read % DEPTH])
                    fail($sformatf("so flit %h, expected %h (flit %0d)", {so_tail, so_head, so_data}, tx_expected[tx_read % DEPTH], tx_read));
                loop_queue[loop_in % DEPTH] = {so_tail, so_head, so_data};
                loop_in = loop_in + 1;
                tx_read = tx_read + 1;
                tx_checked = tx_checked + 1;
            end
        end else if (core_rst_n && so_valid !== 1'b0) begin
            fail("so_valid is unknown");
        end
    end

    // Far transmitter, sending back what the far receiver took. It reads so_stop
    // through a capture flop and two synchronizer flops, only ahead of a head,
    // and starts a second head within 11 cycles only on a stop low for 6 cycles.
    reg        stop_capture = 1'b1;
    reg        stop_first = 1'b1;
    reg        stop_seen = 1'b1;
    reg [65:0] far_flit;
    integer    far_remaining = 0;
    integer    far_low = 0;
    integer    far_low_now;
    integer    last_head_age = 11;
    integer    previous_head_age = 11;
    reg        far_send;
    reg        far_head;

    always @(posedge tx_clk) stop_capture <= so_stop;

    always @(negedge rx_clk) begin
        stop_first <= stop_capture;
        stop_seen <= stop_first;
        si_valid <= 1'b0;
        si_head <= 1'b0;
        si_tail <= 1'b0;
        si_data <= 64'd0;
        far_low_now = (stop_seen !== 1'b0) ? 0 : (far_low < 6 ? far_low + 1 : 6);
        far_low = far_low_now;
        far_head = (far_remaining == 0);
        far_send = loop_out < loop_in && ($random & 15) != 0;
        if (far_send && far_head)
            far_send = stop_seen === 1'b0 && (last_head_age >= 11 || (previous_head_age >= 11 && far_low_now == 6));
        if (far_send && far_head) begin
            previous_head_age = last_head_age < 11 ? last_head_age + 1 : 11;
            last_head_age = 0;
        end else begin
            previous_head_age = previous_head_age < 11 ? previous_head_age + 1 : 11;
            last_head_age = last_head_age < 11 ? last_head_age + 1 : 11;
        end
        if (far_send) begin
            far_flit = loop_queue[loop_out % DEPTH];
            loop_out = loop_out + 1;
            far_remaining = far_head ? (far_flit[10] ? 8 : 0) : far_remaining - 1;
            si_valid <= 1'b1;
            si_tail <= far_flit[65];
            si_head <= far_flit[64];
            si_data <= far_flit[63:0];
            rx_expected[rx_launched % DEPTH] = far_flit;
            rx_launched = rx_launched + 1;
        end
    end

    // far receiver stop in short random bursts, launched on the far clock
    integer stop_left = 0;
    integer far_stops = 0;

    always @(negedge rx_clk) begin
        if (stop_left > 0) begin
            stop_left = stop_left - 1;
        end else if (traffic_on && ($random & 63) == 0) begin
            stop_left = 1 + ($random & 15);
            far_stops = far_stops + 1;
        end
        si_stop <= stop_left > 0;
    end

    // register ring host
    reg [7:0] reply [0:2];
    integer   reply_count;

    task ring_write;
        input [7:0] address;
        input [7:0] data;
        integer cycles;
        begin
            @(negedge ring_clk) ring_in <= 8'hC0;
            @(negedge ring_clk) ring_in <= address;
            @(negedge ring_clk) ring_in <= data;
            @(negedge ring_clk) ring_in <= 8'h00;
            reply_count = 0;
            cycles = 0;
            while (reply_count < 3 && cycles < 60) begin
                @(negedge ring_clk);
                cycles = cycles + 1;
                if (reply_count > 0 || ring_out[7]) begin
                    reply[reply_count] = ring_out;
                    reply_count = reply_count + 1;
                end
            end
            if (reply_count < 3)
                fail($sformatf("ring write %h to %h did not come back", data, address));
            else if (reply[0] !== 8'hE0 || reply[1] !== address || reply[2] !== data)
                fail($sformatf("ring write %h to %h came back as %h %h %h", data, address, reply[0], reply[1], reply[2]));
        end
    endtask

    // divider phase at the start of each switch
    reg     target_half = 1'b0;
    integer switches = 0;
    integer covered [0:3];
    wire    forced_stop = ~`RSW_RATE_FLOP.QN;

    initial begin
        covered[0] = 0;
        covered[1] = 0;
        covered[2] = 0;
        covered[3] = 0;
    end

    always @(posedge forced_stop) begin
        if (measuring) begin
            @(negedge core_clk);
            covered[{target_half, dut.core_div2 === 1'b1}] = covered[{target_half, dut.core_div2 === 1'b1}] + 1;
        end
    end

    // switch under traffic until every direction has met both divider phases
    integer switches_min;
    integer switches_max;
    integer wait_cycles;
    integer drain;
    integer full_before_reset;
    real    settle;

    initial begin
        if (!$value$plusargs("switches_min=%d", switches_min)) switches_min = 8;
        if (!$value$plusargs("switches_max=%d", switches_max)) switches_max = 24;
        $sdf_annotate(`RSW_SDF, dut);

        // reset
        #40.0;
        core_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #40.0;
        measuring = 1'b1;
        traffic_on = 1'b1;
        #300.0;

        while (switches < switches_min ||
               ((covered[0] == 0 || covered[1] == 0 || covered[2] == 0 || covered[3] == 0) && switches < switches_max)) begin
            wait_cycles = $random & 3;
            repeat (wait_cycles) @(negedge ring_clk);
            target_half = ~target_half;
            ring_write(8'h00, {7'd0, target_half});
            switches = switches + 1;
            // traffic at the new rate for a while
            #(120.0 + ($random & 63));
        end
        if (target_half) begin
            target_half = 1'b0;
            ring_write(8'h00, 8'h00);
            switches = switches + 1;
            #200.0;
        end

        // drain both directions
        traffic_on = 1'b0;
        wait (packet_left == 0);
        drain = 0;
        while ((tx_read < tx_written || loop_out < loop_in || rx_read < rx_launched) && drain < 3000) begin
            #1.0;
            drain = drain + 1;
        end
        if (tx_read < tx_written) fail($sformatf("%0d of %0d written flits never left on so", tx_written - tx_read, tx_written));
        if (loop_out < loop_in) fail($sformatf("%0d of %0d flits never sent back", loop_in - loop_out, loop_in));
        if (rx_read < rx_launched) fail($sformatf("%0d of %0d launched flits never reached rxf", rx_launched - rx_read, rx_launched));
        if (pads_seen != 8) fail($sformatf("%0d pad flits after reset", pads_seen));

        // A core reset at half rate returns to full rate through the switch
        // sequence. The pulse checks stay on throughout.
        target_half = 1'b1;
        ring_write(8'h00, 8'h01);
        switches = switches + 1;
        #100.0;
        full_before_reset = full_periods;
        @(posedge core_clk);
        #0.2 core_rst_n = 1'b0;
        pads_seen = 0;
        #20.0;
        core_rst_n = 1'b1;
        #150.0;
        if (full_periods - full_before_reset < 50)
            fail($sformatf("tx_clk at full rate for %0d periods after a core reset at half rate", full_periods - full_before_reset));
        if (pads_seen != 8) fail($sformatf("%0d pad flits after the core reset at half rate", pads_seen));
        if (covered[0] == 0 || covered[1] == 0 || covered[2] == 0 || covered[3] == 0)
            fail("a switch direction missed a divider phase");
        if (full_periods == 0 || half_periods == 0) fail("tx_clk never ran at both rates");
        if (mux_pulses == 0 || fwd_pulses == 0) fail("no pulse measured");

        $display("RATE SWITCH GLS %0s switches %0d (to half at divider low %0d, high %0d; to full at low %0d, high %0d)",
                 `RSW_CORNER, switches, covered[2], covered[3], covered[0], covered[1]);
        $display("RATE SWITCH GLS %0s tx_clk_mux shortest high %0.0f ps low %0.0f ps over %0d pulses",
                 `RSW_CORNER, mux_high_min * 1000.0, mux_low_min * 1000.0, mux_pulses);
        $display("RATE SWITCH GLS %0s tx_clk shortest high %0.0f ps low %0.0f ps over %0d pulses, longest period %0.3f ns",
                 `RSW_CORNER, fwd_high_min * 1000.0, fwd_low_min * 1000.0, fwd_pulses, pause_max);
        $display("RATE SWITCH GLS %0s flits checked %0d (%0d transmit, %0d receive), %0d far stops, then a core reset at half rate",
                 `RSW_CORNER, tx_checked + rx_checked, tx_checked, rx_checked, far_stops);
        if (errors == 0)
            $display("RATE SWITCH GLS %0s PASS", `RSW_CORNER);
        else
            $display("RATE SWITCH GLS %0s FAIL with %0d errors", `RSW_CORNER, errors);
        $finish;
    end

    // watchdog
    initial begin
        #20000.0;
        $display("RATE SWITCH GLS %0s FAIL: no end after 20 us (switches %0d)", `RSW_CORNER, switches);
        $finish;
    end

endmodule
