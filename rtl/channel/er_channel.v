// Channel partition: one seam channel in both directions. The receive path
// runs from the capture stage on rx_clk through the skid buffer and the
// asynchronous FIFO to rxf_flit on core_clk. The transmit path runs from
// txf_flit through the escape-ring stage to the seam output flops on the
// transmit clock, which the rate mux takes from core_clk or core_div2.
module er_channel #(
    parameter SKID_DEPTH = 28
) (
    input         rx_clk,
    input         rx_rst_n,
    input  [63:0] si_data,
    input         si_valid,
    input         si_head,
    input         si_tail,
    input         si_stop,
    output        tx_clk,
    output [63:0] so_data,
    output        so_valid,
    output        so_head,
    output        so_tail,
    output        so_stop,
    input         core_clk,
    input         core_rst_n,
    output [65:0] rxf_flit,
    output        rxf_valid,
    input         rxf_pop,
    input         rxf_done,
    output        rxf_reset,
    input  [65:0] txf_flit,
    input         txf_valid,
    output [1:0]  esc_free,
    input         ring_clk,
    input         ring_rst_n,
    input  [7:0]  ring_in,
    output [7:0]  ring_out,
    input         scan_clk,
    input         test_mode,
    input         scan_en,
    input  [11:0] scan_in,
    output [11:0] scan_out
);

    wire core_clock;
    wire rx_clock;
    wire ring_clock;
    wire core_div2;
    wire full_clock;
    wire half_clock;
    wire tx_clk_mux;
    wire tx_clock;

    wire core_reset_n;
    wire core_rx_pin_reset_n;
    wire rx_pin_reset_n;
    wire rx_core_pin_reset_n;
    wire ring_reset_n;
    wire tx_reset_n;
    wire receive_core_reset_n;
    wire receive_core_released;
    wire receive_rx_reset_n;

    wire        full_enable;
    wire        half_enable;
    wire        half_gate_enable;
    wire        divider_reset_n;
    wire        forced_stop;
    wire        half_rate;
    wire        switching;
    wire        rate_select;

    wire        captured_valid;
    wire        captured_start;
    wire [65:0] captured_flit;
    wire        far_stop;
    wire        fifo_room;
    wire        fifo_write_valid;
    wire [65:0] fifo_write_flit;
    wire        stop_request;
    reg  [2:0]  returned_binary;
    reg  [2:0]  returned_gray;
    wire [2:0]  returned_binary_next;

    wire        escape_ready;
    wire        escape_head;
    wire [65:0] escape_flit;
    wire        escape_take;

    wire        access_valid;
    wire        access_write;
    wire [7:0]  access_address;
    wire [7:0]  access_write_data;
    wire [7:0]  access_read_data;

    // clock entry
    er_clk_mux u_clk_core_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .sel     (test_mode),
        .clk_out (core_clock)
    );

    er_clk_mux u_clk_rx_mux (
        .clk0    (rx_clk),
        .clk1    (scan_clk),
        .sel     (test_mode),
        .clk_out (rx_clock)
    );

    er_clk_mux u_clk_ring_mux (
        .clk0    (ring_clk),
        .clk1    (scan_clk),
        .sel     (test_mode),
        .clk_out (ring_clock)
    );

    // transmit clock
    er_clock_divider u_divider (
        .clk     (core_clock),
        .reset_n (divider_reset_n),
        .clk_out (core_div2)
    );

    er_clk_gate u_rate_gate_full (
        .clk         (core_clock),
        .enable      (full_enable),
        .test_enable (1'b0),
        .gated_clk   (full_clock)
    );

    // The half gate is held off in test mode, where core_div2 is not a clock
    // and the transmit domain runs from scan_clk through the test mux.
    assign half_gate_enable = half_enable & ~test_mode;

    er_clk_gate u_rate_gate_half (
        .clk         (core_div2),
        .enable      (half_gate_enable),
        .test_enable (1'b0),
        .gated_clk   (half_clock)
    );

    er_clk_or u_rate_or (
        .clk0    (full_clock),
        .clk1    (half_clock),
        .clk_out (tx_clk_mux)
    );

    er_clk_mux u_tx_test_mux (
        .clk0    (tx_clk_mux),
        .clk1    (scan_clk),
        .sel     (test_mode),
        .clk_out (tx_clock)
    );

    er_clk_fwd u_tx_fwd (
        .clk_in  (tx_clock),
        .hold    (test_mode),
        .clk_out (tx_clk)
    );

    // resets
    er_reset_sync u_core_reset_sync (
        .clk       (core_clock),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_reset_n)
    );

    er_reset_sync u_core_rx_reset_sync (
        .clk       (core_clock),
        .rst_in_n  (rx_rst_n),
        .rst_out_n (core_rx_pin_reset_n)
    );

    er_reset_sync u_rx_reset_sync (
        .clk       (rx_clock),
        .rst_in_n  (rx_rst_n),
        .rst_out_n (rx_pin_reset_n)
    );

    er_reset_sync u_rx_core_reset_sync (
        .clk       (rx_clock),
        .rst_in_n  (core_rst_n),
        .rst_out_n (rx_core_pin_reset_n)
    );

    er_reset_sync u_ring_reset_sync (
        .clk       (ring_clock),
        .rst_in_n  (ring_rst_n),
        .rst_out_n (ring_reset_n)
    );

    er_reset_sync u_tx_reset_sync (
        .clk       (tx_clock),
        .rst_in_n  (core_rst_n),
        .rst_out_n (tx_reset_n)
    );

    // The receive side waits for the core side to leave reset, so that the
    // core side never reads pointers from before the reset.
    assign receive_core_reset_n = core_reset_n & core_rx_pin_reset_n;

    er_sync u_receive_release_sync (
        .clk   (rx_clock),
        .rst_n (rx_pin_reset_n & rx_core_pin_reset_n),
        .d     (receive_core_reset_n),
        .q     (receive_core_released)
    );

    assign receive_rx_reset_n = rx_pin_reset_n & rx_core_pin_reset_n & receive_core_released;
    assign rxf_reset = ~receive_core_reset_n;

    // rate control
    er_rate_control u_rate_control (
        .clk             (core_clock),
        .reset_n         (core_reset_n),
        .rate_select     (rate_select),
        .full_enable     (full_enable),
        .half_enable     (half_enable),
        .divider_reset_n (divider_reset_n),
        .forced_stop     (forced_stop),
        .half_rate       (half_rate),
        .switching       (switching)
    );

    // receive path
    er_rx_capture u_rx_capture (
        .clk        (rx_clock),
        .reset_n    (receive_rx_reset_n),
        .si_data    (si_data),
        .si_valid   (si_valid),
        .si_head    (si_head),
        .si_tail    (si_tail),
        .si_stop    (si_stop),
        .flit_valid (captured_valid),
        .flit_start (captured_start),
        .flit       (captured_flit),
        .far_stop   (far_stop)
    );

    er_skid_buffer #(.SKID_DEPTH(SKID_DEPTH)) u_skid (
        .clk          (rx_clock),
        .reset_n      (receive_rx_reset_n),
        .in_valid     (captured_valid),
        .in_start     (captured_start),
        .in_flit      (captured_flit),
        .fifo_room    (fifo_room),
        .return_gray  (returned_gray),
        .out_valid    (fifo_write_valid),
        .out_flit     (fifo_write_flit),
        .stop_request (stop_request)
    );

    er_async_fifo u_fifo (
        .write_clk     (rx_clock),
        .write_reset_n (receive_rx_reset_n),
        .write_valid   (fifo_write_valid),
        .write_flit    (fifo_write_flit),
        .write_room    (fifo_room),
        .read_clk      (core_clock),
        .read_reset_n  (receive_core_reset_n),
        .read_flit     (rxf_flit),
        .read_valid    (rxf_valid),
        .read_pop      (rxf_pop)
    );

    // Places come back to the skid's stop request as the top takes each
    // packet's tail, counted here and passed to rx_clk in Gray code.
    assign returned_binary_next = returned_binary + 3'd1;

    always @(posedge core_clock) begin
        if (!receive_core_reset_n) begin
            returned_binary <= 3'd0;
            returned_gray <= 3'd0;
        end else if (rxf_done) begin
            returned_binary <= returned_binary_next;
            returned_gray <= returned_binary_next ^ {1'b0, returned_binary_next[2:1]};
        end
    end

    // transmit path
    er_escape_stage u_escape (
        .clk        (core_clock),
        .reset_n    (core_reset_n),
        .txf_flit   (txf_flit),
        .txf_valid  (txf_valid),
        .esc_free   (esc_free),
        .tx_clk     (tx_clock),
        .tx_reset_n (tx_reset_n),
        .out_ready  (escape_ready),
        .out_flit   (escape_flit),
        .out_head   (escape_head),
        .out_take   (escape_take)
    );

    er_tx_stage u_tx (
        .clk          (tx_clock),
        .reset_n      (tx_reset_n),
        .core_reset_n (core_reset_n),
        .test_mode    (test_mode),
        .far_stop     (far_stop),
        .stop_request (stop_request),
        .forced_stop  (forced_stop),
        .flit_ready   (escape_ready),
        .flit_head    (escape_head),
        .flit         (escape_flit),
        .flit_take    (escape_take),
        .so_data      (so_data),
        .so_valid     (so_valid),
        .so_head      (so_head),
        .so_tail      (so_tail),
        .so_stop      (so_stop)
    );

    // register ring
    er_ring_node u_ring_node (
        .ring_clk          (ring_clock),
        .ring_reset_n      (ring_reset_n),
        .ring_in           (ring_in),
        .ring_out          (ring_out),
        .core_clk          (core_clock),
        .core_reset_n      (core_reset_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    er_channel_registers u_registers (
        .clk               (core_clock),
        .reset_n           (core_reset_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .half_rate         (half_rate),
        .switching         (switching),
        .receive_reset     (~receive_core_reset_n),
        .rate_select       (rate_select)
    );

    // Scan chains are stitched after synthesis.
    assign scan_out = 12'd0;

endmodule
