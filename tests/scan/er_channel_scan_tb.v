// Scan shift of the stitched er_channel netlist in test mode
`timescale 1ns/10ps
module er_channel_scan_tb;

    reg scan_clk = 1'b0;
    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg ring_clk = 1'b0;

    always #5.0 scan_clk = ~scan_clk;
    always #0.5 core_clk = ~core_clk;
    always #0.51 rx_clk = ~rx_clk;
    always #5.2 ring_clk = ~ring_clk;

    // functional inputs change every cycle; shifting must not see them
    reg [63:0] noise = 64'd0;
    always @(negedge scan_clk) noise <= {$random, $random};

    wire [11:0] scan_in;
    wire [11:0] scan_out;
    wire        tx_clk;
    wire [63:0] so_data;
    wire        so_valid;
    wire        so_head;
    wire        so_tail;
    wire        so_stop;
    wire [65:0] rxf_flit;
    wire        rxf_valid;
    wire        rxf_reset;
    wire [1:0]  esc_free;
    wire [7:0]  ring_out;

    er_channel dut (
        .rx_clk(rx_clk), .rx_rst_n(noise[0]),
        .si_data(noise), .si_valid(noise[1]), .si_head(noise[2]), .si_tail(noise[3]), .si_stop(noise[4]),
        .tx_clk(tx_clk), .so_data(so_data), .so_valid(so_valid), .so_head(so_head), .so_tail(so_tail),
        .so_stop(so_stop),
        .core_clk(core_clk), .core_rst_n(noise[5]),
        .rxf_flit(rxf_flit), .rxf_valid(rxf_valid), .rxf_pop(noise[6]), .rxf_done(noise[9]), .rxf_reset(rxf_reset),
        .txf_flit({noise[1:0], noise}), .txf_valid(noise[7]), .esc_free(esc_free),
        .ring_clk(ring_clk), .ring_rst_n(noise[8]), .ring_in(noise[15:8]), .ring_out(ring_out),
        .scan_clk(scan_clk), .test_mode(1'b1), .scan_en(1'b1),
        .scan_in(scan_in), .scan_out(scan_out)
    );

    wire done;
    wire passed;

    scan_shifter #(.CHAINS(12)) u_shifter (
        .scan_clk(scan_clk), .scan_out(scan_out), .scan_in(scan_in), .done(done), .passed(passed)
    );

    // the seam stays quiet for the whole shift
    reg watching = 1'b0;
    integer quiet_misses = 0;
    initial #1 watching = 1'b1;
    always @(so_valid or so_stop or tx_clk or posedge scan_clk or negedge scan_clk) begin
        if (watching && (so_valid !== 1'b0 || so_stop !== 1'b1 || tx_clk !== 1'b0)) begin
            quiet_misses = quiet_misses + 1;
            if (quiet_misses <= 3) begin
                $display("  seam not quiet at %0t ns: so_valid %b so_stop %b tx_clk %b",
                    $time, so_valid, so_stop, tx_clk);
            end
        end
    end

    initial begin
        wait (done);
        if (passed && quiet_misses == 0) begin
            $display("SCAN SIM PASS er_channel: every chain shifts, the seam stayed quiet");
        end else begin
            $display("SCAN SIM FAIL er_channel: chains %0s, %0d seam misses",
                passed ? "pass" : "fail", quiet_misses);
        end
        $finish;
    end

    initial begin
        #50000;
        $display("SCAN SIM FAIL er_channel: timed out");
        $finish;
    end

endmodule
