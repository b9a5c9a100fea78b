// Blansko-ER top: four channel partitions, the mesh port queues, routing and
// allocation over an 8x8 flit crossbar, the register ring's first node and the
// pass-through bus. Crossbar inputs 0 to 3 are the receive paths and 4 to 7 the
// injection queues; outputs 0 to 3 are the escape stages and 4 to 7 the
// ejection queues.
module blansko_er (
    input          core_clk,
    input          ring_clk,
    input          scan_clk,
    input          core_rst_n,
    input          ring_rst_n,
    input          test_mode,
    input          scan_en,
    input  [59:0]  scan_in,
    output [59:0]  scan_out,
    input          rx_clk0,
    input          rx_rst_n0,
    input  [63:0]  si0_data,
    input          si0_valid,
    input          si0_head,
    input          si0_tail,
    input          si0_stop,
    output         tx_clk0,
    output [63:0]  so0_data,
    output         so0_valid,
    output         so0_head,
    output         so0_tail,
    output         so0_stop,
    input          rx_clk1,
    input          rx_rst_n1,
    input  [63:0]  si1_data,
    input          si1_valid,
    input          si1_head,
    input          si1_tail,
    input          si1_stop,
    output         tx_clk1,
    output [63:0]  so1_data,
    output         so1_valid,
    output         so1_head,
    output         so1_tail,
    output         so1_stop,
    input          rx_clk2,
    input          rx_rst_n2,
    input  [63:0]  si2_data,
    input          si2_valid,
    input          si2_head,
    input          si2_tail,
    input          si2_stop,
    output         tx_clk2,
    output [63:0]  so2_data,
    output         so2_valid,
    output         so2_head,
    output         so2_tail,
    output         so2_stop,
    input          rx_clk3,
    input          rx_rst_n3,
    input  [63:0]  si3_data,
    input          si3_valid,
    input          si3_head,
    input          si3_tail,
    input          si3_stop,
    output         tx_clk3,
    output [63:0]  so3_data,
    output         so3_valid,
    output         so3_head,
    output         so3_tail,
    output         so3_stop,
    input  [65:0]  mi0_flit,
    input          mi0_valid,
    output         mi0_ready,
    output [65:0]  mo0_flit,
    output         mo0_valid,
    input          mo0_ready,
    input  [65:0]  mi1_flit,
    input          mi1_valid,
    output         mi1_ready,
    output [65:0]  mo1_flit,
    output         mo1_valid,
    input          mo1_ready,
    input  [65:0]  mi2_flit,
    input          mi2_valid,
    output         mi2_ready,
    output [65:0]  mo2_flit,
    output         mo2_valid,
    input          mo2_ready,
    input  [65:0]  mi3_flit,
    input          mi3_valid,
    output         mi3_ready,
    output [65:0]  mo3_flit,
    output         mo3_valid,
    input          mo3_ready,
    input  [7:0]   ring_in,
    output [7:0]   ring_out,
    input  [287:0] pt_in,
    output [287:0] pt_out
);

    wire         core_clock;
    wire         ring_clock;
    wire         core_reset_n;
    wire         ring_reset_n;

    wire [7:0]   ring_after_top;
    wire [7:0]   ring_after_ch0;
    wire [7:0]   ring_after_ch1;
    wire [7:0]   ring_after_ch2;
    wire         access_valid;
    wire         access_write;
    wire [7:0]   access_address;
    wire [7:0]   access_write_data;
    wire [7:0]   access_read_data;

    wire [95:0]  route_table;
    wire [15:0]  input_class;
    wire [1:0]   seam;
    wire [7:0]   headless_event;
    wire [7:0]   marker_event;
    wire [3:0]   completion_event;

    wire [263:0] rxf_flit;
    wire [3:0]   rxf_valid;
    wire [3:0]   rxf_pop;
    wire [3:0]   rxf_done;
    wire [3:0]   rxf_reset;
    wire [7:0]   esc_free;

    wire [63:0]  input_request;
    wire [7:0]   input_valid;
    wire [7:0]   input_head;
    wire [7:0]   input_last;
    wire [511:0] input_data;
    wire [7:0]   input_selected;
    wire [7:0]   input_through;

    wire [63:0]  output_request;
    wire [63:0]  select;
    wire [7:0]   output_valid;
    wire [527:0] output_flit;
    wire [3:0]   output_head;
    wire [3:0]   reserve;
    wire [3:0]   place_one;
    wire [3:0]   place_two;

    wire [287:0] pt_middle;

    // clocks and resets
    er_clk_mux u_clk_core_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .sel     (test_mode),
        .clk_out (core_clock)
    );

    er_clk_mux u_clk_ring_mux (
        .clk0    (ring_clk),
        .clk1    (scan_clk),
        .sel     (test_mode),
        .clk_out (ring_clock)
    );

    er_reset_sync u_core_reset_sync (
        .clk       (core_clock),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_reset_n)
    );

    er_reset_sync u_ring_reset_sync (
        .clk       (ring_clock),
        .rst_in_n  (ring_rst_n),
        .rst_out_n (ring_reset_n)
    );

    // register ring node and registers
    er_ring_node u_top_node (
        .ring_clk          (ring_clock),
        .ring_reset_n      (ring_reset_n),
        .ring_in           (ring_in),
        .ring_out          (ring_after_top),
        .core_clk          (core_clock),
        .core_reset_n      (core_reset_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    er_top_registers u_registers (
        .clk               (core_clock),
        .reset_n           (core_reset_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .route_table       (route_table),
        .input_class       (input_class),
        .seam              (seam),
        .headless_event    (headless_event),
        .marker_event      (marker_event),
        .completion_event  (completion_event)
    );

    // channel partitions
    er_channel u_ch0 (
        .rx_clk     (rx_clk0),
        .rx_rst_n   (rx_rst_n0),
        .si_data    (si0_data),
        .si_valid   (si0_valid),
        .si_head    (si0_head),
        .si_tail    (si0_tail),
        .si_stop    (si0_stop),
        .tx_clk     (tx_clk0),
        .so_data    (so0_data),
        .so_valid   (so0_valid),
        .so_head    (so0_head),
        .so_tail    (so0_tail),
        .so_stop    (so0_stop),
        .core_clk   (core_clock),
        .core_rst_n (core_rst_n),
        .rxf_flit   (rxf_flit[0 +: 66]),
        .rxf_valid  (rxf_valid[0]),
        .rxf_pop    (rxf_pop[0]),
        .rxf_done   (rxf_done[0]),
        .rxf_reset  (rxf_reset[0]),
        .txf_flit   (output_flit[0 +: 66]),
        .txf_valid  (output_valid[0]),
        .esc_free   (esc_free[0 +: 2]),
        .ring_clk   (ring_clock),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_after_top),
        .ring_out   (ring_after_ch0),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[12 +: 12]),
        .scan_out   (scan_out[12 +: 12])
    );

    er_channel u_ch1 (
        .rx_clk     (rx_clk1),
        .rx_rst_n   (rx_rst_n1),
        .si_data    (si1_data),
        .si_valid   (si1_valid),
        .si_head    (si1_head),
        .si_tail    (si1_tail),
        .si_stop    (si1_stop),
        .tx_clk     (tx_clk1),
        .so_data    (so1_data),
        .so_valid   (so1_valid),
        .so_head    (so1_head),
        .so_tail    (so1_tail),
        .so_stop    (so1_stop),
        .core_clk   (core_clock),
        .core_rst_n (core_rst_n),
        .rxf_flit   (rxf_flit[66 +: 66]),
        .rxf_valid  (rxf_valid[1]),
        .rxf_pop    (rxf_pop[1]),
        .rxf_done   (rxf_done[1]),
        .rxf_reset  (rxf_reset[1]),
        .txf_flit   (output_flit[66 +: 66]),
        .txf_valid  (output_valid[1]),
        .esc_free   (esc_free[2 +: 2]),
        .ring_clk   (ring_clock),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_after_ch0),
        .ring_out   (ring_after_ch1),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[24 +: 12]),
        .scan_out   (scan_out[24 +: 12])
    );

    er_channel u_ch2 (
        .rx_clk     (rx_clk2),
        .rx_rst_n   (rx_rst_n2),
        .si_data    (si2_data),
        .si_valid   (si2_valid),
        .si_head    (si2_head),
        .si_tail    (si2_tail),
        .si_stop    (si2_stop),
        .tx_clk     (tx_clk2),
        .so_data    (so2_data),
        .so_valid   (so2_valid),
        .so_head    (so2_head),
        .so_tail    (so2_tail),
        .so_stop    (so2_stop),
        .core_clk   (core_clock),
        .core_rst_n (core_rst_n),
        .rxf_flit   (rxf_flit[132 +: 66]),
        .rxf_valid  (rxf_valid[2]),
        .rxf_pop    (rxf_pop[2]),
        .rxf_done   (rxf_done[2]),
        .rxf_reset  (rxf_reset[2]),
        .txf_flit   (output_flit[132 +: 66]),
        .txf_valid  (output_valid[2]),
        .esc_free   (esc_free[4 +: 2]),
        .ring_clk   (ring_clock),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_after_ch1),
        .ring_out   (ring_after_ch2),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[36 +: 12]),
        .scan_out   (scan_out[36 +: 12])
    );

    er_channel u_ch3 (
        .rx_clk     (rx_clk3),
        .rx_rst_n   (rx_rst_n3),
        .si_data    (si3_data),
        .si_valid   (si3_valid),
        .si_head    (si3_head),
        .si_tail    (si3_tail),
        .si_stop    (si3_stop),
        .tx_clk     (tx_clk3),
        .so_data    (so3_data),
        .so_valid   (so3_valid),
        .so_head    (so3_head),
        .so_tail    (so3_tail),
        .so_stop    (so3_stop),
        .core_clk   (core_clock),
        .core_rst_n (core_rst_n),
        .rxf_flit   (rxf_flit[198 +: 66]),
        .rxf_valid  (rxf_valid[3]),
        .rxf_pop    (rxf_pop[3]),
        .rxf_done   (rxf_done[3]),
        .rxf_reset  (rxf_reset[3]),
        .txf_flit   (output_flit[198 +: 66]),
        .txf_valid  (output_valid[3]),
        .esc_free   (esc_free[6 +: 2]),
        .ring_clk   (ring_clock),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_after_ch2),
        .ring_out   (ring_out),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[48 +: 12]),
        .scan_out   (scan_out[48 +: 12])
    );

    // The top's own chains are stitched after synthesis.
    assign scan_out[11:0] = 12'd0;

    // receive inputs
    er_receive_input u_rx0 (
        .clk              (core_clock),
        .reset_n          (core_reset_n),
        .rxf_flit         (rxf_flit[0 +: 66]),
        .rxf_valid        (rxf_valid[0]),
        .rxf_reset        (rxf_reset[0]),
        .rxf_pop          (rxf_pop[0]),
        .rxf_done         (rxf_done[0]),
        .route_table      (route_table[0 +: 12]),
        .selected         (input_selected[0]),
        .request          (input_request[0 +: 8]),
        .present_valid    (input_valid[0]),
        .present_head     (input_head[0]),
        .present_last     (input_last[0]),
        .present_data     (input_data[0 +: 64]),
        .headless_event   (headless_event[0]),
        .marker_event     (marker_event[0]),
        .completion_event (completion_event[0])
    );

    er_receive_input u_rx1 (
        .clk              (core_clock),
        .reset_n          (core_reset_n),
        .rxf_flit         (rxf_flit[66 +: 66]),
        .rxf_valid        (rxf_valid[1]),
        .rxf_reset        (rxf_reset[1]),
        .rxf_pop          (rxf_pop[1]),
        .rxf_done         (rxf_done[1]),
        .route_table      (route_table[12 +: 12]),
        .selected         (input_selected[1]),
        .request          (input_request[8 +: 8]),
        .present_valid    (input_valid[1]),
        .present_head     (input_head[1]),
        .present_last     (input_last[1]),
        .present_data     (input_data[64 +: 64]),
        .headless_event   (headless_event[1]),
        .marker_event     (marker_event[1]),
        .completion_event (completion_event[1])
    );

    er_receive_input u_rx2 (
        .clk              (core_clock),
        .reset_n          (core_reset_n),
        .rxf_flit         (rxf_flit[132 +: 66]),
        .rxf_valid        (rxf_valid[2]),
        .rxf_reset        (rxf_reset[2]),
        .rxf_pop          (rxf_pop[2]),
        .rxf_done         (rxf_done[2]),
        .route_table      (route_table[24 +: 12]),
        .selected         (input_selected[2]),
        .request          (input_request[16 +: 8]),
        .present_valid    (input_valid[2]),
        .present_head     (input_head[2]),
        .present_last     (input_last[2]),
        .present_data     (input_data[128 +: 64]),
        .headless_event   (headless_event[2]),
        .marker_event     (marker_event[2]),
        .completion_event (completion_event[2])
    );

    er_receive_input u_rx3 (
        .clk              (core_clock),
        .reset_n          (core_reset_n),
        .rxf_flit         (rxf_flit[198 +: 66]),
        .rxf_valid        (rxf_valid[3]),
        .rxf_reset        (rxf_reset[3]),
        .rxf_pop          (rxf_pop[3]),
        .rxf_done         (rxf_done[3]),
        .route_table      (route_table[36 +: 12]),
        .selected         (input_selected[3]),
        .request          (input_request[24 +: 8]),
        .present_valid    (input_valid[3]),
        .present_head     (input_head[3]),
        .present_last     (input_last[3]),
        .present_data     (input_data[192 +: 64]),
        .headless_event   (headless_event[3]),
        .marker_event     (marker_event[3]),
        .completion_event (completion_event[3])
    );

    // injection queues
    er_inject_queue u_iq0 (
        .clk            (core_clock),
        .reset_n        (core_reset_n),
        .mi_flit        (mi0_flit),
        .mi_valid       (mi0_valid),
        .mi_ready       (mi0_ready),
        .route_table    (route_table[48 +: 12]),
        .selected       (input_selected[4]),
        .request        (input_request[32 +: 8]),
        .present_valid  (input_valid[4]),
        .present_head   (input_head[4]),
        .present_last   (input_last[4]),
        .present_data   (input_data[256 +: 64]),
        .headless_event (headless_event[4]),
        .marker_event   (marker_event[4])
    );

    er_inject_queue u_iq1 (
        .clk            (core_clock),
        .reset_n        (core_reset_n),
        .mi_flit        (mi1_flit),
        .mi_valid       (mi1_valid),
        .mi_ready       (mi1_ready),
        .route_table    (route_table[60 +: 12]),
        .selected       (input_selected[5]),
        .request        (input_request[40 +: 8]),
        .present_valid  (input_valid[5]),
        .present_head   (input_head[5]),
        .present_last   (input_last[5]),
        .present_data   (input_data[320 +: 64]),
        .headless_event (headless_event[5]),
        .marker_event   (marker_event[5])
    );

    er_inject_queue u_iq2 (
        .clk            (core_clock),
        .reset_n        (core_reset_n),
        .mi_flit        (mi2_flit),
        .mi_valid       (mi2_valid),
        .mi_ready       (mi2_ready),
        .route_table    (route_table[72 +: 12]),
        .selected       (input_selected[6]),
        .request        (input_request[48 +: 8]),
        .present_valid  (input_valid[6]),
        .present_head   (input_head[6]),
        .present_last   (input_last[6]),
        .present_data   (input_data[384 +: 64]),
        .headless_event (headless_event[6]),
        .marker_event   (marker_event[6])
    );

    er_inject_queue u_iq3 (
        .clk            (core_clock),
        .reset_n        (core_reset_n),
        .mi_flit        (mi3_flit),
        .mi_valid       (mi3_valid),
        .mi_ready       (mi3_ready),
        .route_table    (route_table[84 +: 12]),
        .selected       (input_selected[7]),
        .request        (input_request[56 +: 8]),
        .present_valid  (input_valid[7]),
        .present_head   (input_head[7]),
        .present_last   (input_last[7]),
        .present_data   (input_data[448 +: 64]),
        .headless_event (headless_event[7]),
        .marker_event   (marker_event[7])
    );

    // request and select buses, input class
    genvar i;
    genvar o;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_input
            wire [7:0] selected_by;

            for (o = 0; o < 8; o = o + 1) begin : g_output
                assign output_request[8*o+i] = input_request[8*i+o];
                assign selected_by[o] = select[8*o+i];
            end

            assign input_selected[i] = |selected_by;
            assign input_through[i] = (input_class[2*i +: 2] == 2'd1);
        end

        for (o = 0; o < 4; o = o + 1) begin : g_head
            assign output_head[o] = output_valid[o] & output_flit[66*o+64];
        end
    endgenerate

    // arbiters
    er_output_arbiter #(
        .TRANSMIT (1)
    ) u_arb0 (
        .clk           (core_clock),
        .reset_n       (core_reset_n),
        .request       (output_request[0 +: 8]),
        .input_valid   (input_valid),
        .input_last    (input_last),
        .input_through (input_through),
        .esc_free      (esc_free[0 +: 2]),
        .output_head   (output_head[0]),
        .place_one     (1'b0),
        .place_two     (1'b0),
        .select        (select[0 +: 8]),
        .reserve       ()
    );

    er_output_arbiter #(
        .TRANSMIT (1)
    ) u_arb1 (
        .clk           (core_clock),
        .reset_n       (core_reset_n),
        .request       (output_request[8 +: 8]),
        .input_valid   (input_valid),
        .input_last    (input_last),
        .input_through (input_through),
        .esc_free      (esc_free[2 +: 2]),
        .output_head   (output_head[1]),
        .place_one     (1'b0),
        .place_two     (1'b0),
        .select        (select[8 +: 8]),
        .reserve       ()
    );

    er_output_arbiter #(
        .TRANSMIT (1)
    ) u_arb2 (
        .clk           (core_clock),
        .reset_n       (core_reset_n),
        .request       (output_request[16 +: 8]),
        .input_valid   (input_valid),
        .input_last    (input_last),
        .input_through (input_through),
        .esc_free      (esc_free[4 +: 2]),
        .output_head   (output_head[2]),
        .place_one     (1'b0),
        .place_two     (1'b0),
        .select        (select[16 +: 8]),
        .reserve       ()
    );

    er_output_arbiter #(
        .TRANSMIT (1)
    ) u_arb3 (
        .clk           (core_clock),
        .reset_n       (core_reset_n),
        .request       (output_request[24 +: 8]),
        .input_valid   (input_valid),
        .input_last    (input_last),
        .input_through (input_through),
        .esc_free      (esc_free[6 +: 2]),
        .output_head   (output_head[3]),
        .place_one     (1'b0),
        .place_two     (1'b0),
        .select        (select[24 +: 8]),
        .reserve       ()
    );

    er_output_arbiter #(
        .TRANSMIT (0)
    ) u_arb4 (
        .clk           (core_clock),
        .reset_n       (core_reset_n),
        .request       (output_request[32 +: 8]),
        .input_valid   (input_valid),
        .input_last    (input_last),
        .input_through (input_through),
        .esc_free      (2'd0),
        .output_head   (1'b0),
        .place_one     (place_one[0]),
        .place_two     (place_two[0]),
        .select        (select[32 +: 8]),
        .reserve       (reserve[0])
    );

    er_output_arbiter #(
        .TRANSMIT (0)
    ) u_arb5 (
        .clk           (core_clock),
        .reset_n       (core_reset_n),
        .request       (output_request[40 +: 8]),
        .input_valid   (input_valid),
        .input_last    (input_last),
        .input_through (input_through),
        .esc_free      (2'd0),
        .output_head   (1'b0),
        .place_one     (place_one[1]),
        .place_two     (place_two[1]),
        .select        (select[40 +: 8]),
        .reserve       (reserve[1])
    );

    er_output_arbiter #(
        .TRANSMIT (0)
    ) u_arb6 (
        .clk           (core_clock),
        .reset_n       (core_reset_n),
        .request       (output_request[48 +: 8]),
        .input_valid   (input_valid),
        .input_last    (input_last),
        .input_through (input_through),
        .esc_free      (2'd0),
        .output_head   (1'b0),
        .place_one     (place_one[2]),
        .place_two     (place_two[2]),
        .select        (select[48 +: 8]),
        .reserve       (reserve[2])
    );

    er_output_arbiter #(
        .TRANSMIT (0)
    ) u_arb7 (
        .clk           (core_clock),
        .reset_n       (core_reset_n),
        .request       (output_request[56 +: 8]),
        .input_valid   (input_valid),
        .input_last    (input_last),
        .input_through (input_through),
        .esc_free      (2'd0),
        .output_head   (1'b0),
        .place_one     (place_one[3]),
        .place_two     (place_two[3]),
        .select        (select[56 +: 8]),
        .reserve       (reserve[3])
    );

    // crossbar
    er_crossbar u_crossbar (
        .clk          (core_clock),
        .reset_n      (core_reset_n),
        .seam         (seam),
        .select       (select),
        .input_valid  (input_valid),
        .input_head   (input_head),
        .input_last   (input_last),
        .input_data   (input_data),
        .output_valid (output_valid),
        .output_flit  (output_flit)
    );

    // ejection queues
    er_eject_queue u_eq0 (
        .clk          (core_clock),
        .reset_n      (core_reset_n),
        .write_valid  (output_valid[4]),
        .write_data   (output_flit[264 +: 64]),
        .reserve      (reserve[0]),
        .place_one    (place_one[0]),
        .place_two    (place_two[0]),
        .mo_flit      (mo0_flit),
        .mo_valid     (mo0_valid),
        .mo_ready     (mo0_ready)
    );

    er_eject_queue u_eq1 (
        .clk          (core_clock),
        .reset_n      (core_reset_n),
        .write_valid  (output_valid[5]),
        .write_data   (output_flit[330 +: 64]),
        .reserve      (reserve[1]),
        .place_one    (place_one[1]),
        .place_two    (place_two[1]),
        .mo_flit      (mo1_flit),
        .mo_valid     (mo1_valid),
        .mo_ready     (mo1_ready)
    );

    er_eject_queue u_eq2 (
        .clk          (core_clock),
        .reset_n      (core_reset_n),
        .write_valid  (output_valid[6]),
        .write_data   (output_flit[396 +: 64]),
        .reserve      (reserve[2]),
        .place_one    (place_one[2]),
        .place_two    (place_two[2]),
        .mo_flit      (mo2_flit),
        .mo_valid     (mo2_valid),
        .mo_ready     (mo2_ready)
    );

    er_eject_queue u_eq3 (
        .clk          (core_clock),
        .reset_n      (core_reset_n),
        .write_valid  (output_valid[7]),
        .write_data   (output_flit[462 +: 64]),
        .reserve      (reserve[3]),
        .place_one    (place_one[3]),
        .place_two    (place_two[3]),
        .mo_flit      (mo3_flit),
        .mo_valid     (mo3_valid),
        .mo_ready     (mo3_ready)
    );

    // pass-through, one stage near each edge
    er_pass_stage #(
        .WIDTH (288)
    ) u_pt_west (
        .clk (core_clock),
        .d   (pt_in),
        .q   (pt_middle)
    );

    er_pass_stage #(
        .WIDTH (288)
    ) u_pt_east (
        .clk (core_clock),
        .d   (pt_middle),
        .q   (pt_out)
    );

endmodule
