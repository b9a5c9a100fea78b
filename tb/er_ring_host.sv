`timescale 1ns/1ps
// Register ring host with one frame outstanding
module er_ring_host (
    input  logic       ring_clk,
    output logic [7:0] ring_in,
    input  logic [7:0] ring_out
);
    import er_tb_pkg::*;

    initial ring_in = 8'd0;

    bit         listening = 1'b0;
    bit         tolerant = 1'b0;
    bit         outstanding = 1'b0;
    int         cycle = 0;
    int         header_cycle = 0;
    logic [7:0] send_bytes[$];
    frame_t     received[$];
    int         parse_state = 0;
    frame_t     parsed = '0;

    // Both directions work on the falling edge, half a ring cycle from the design's edge.
    always @(negedge ring_clk) begin
        cycle++;
        if (send_bytes.size() > 0) begin
            if (send_bytes.size() == 3) header_cycle = cycle;
            ring_in <= send_bytes.pop_front();
        end else begin
            ring_in <= {1'b0, 7'($urandom)};
        end

        if (!listening || scan_running) begin
            parse_state = 0;
        end else begin
            case (parse_state)
                0: if (ring_out[7]) begin
                    parsed.header = ring_out;
                    parsed.latency = cycle - header_cycle;
                    parse_state = 1;
                end
                1: begin
                    parsed.address = ring_out;
                    parse_state = 2;
                end
                default: begin
                    parsed.data = ring_out;
                    parse_state = 0;
                    if (!outstanding && !tolerant)
                        bench_fail($sformatf("ring_out: frame %02h %02h %02h with no frame outstanding", parsed.header, parsed.address, parsed.data));
                    received.push_back(parsed);
                end
            endcase
        end
    end

    task automatic exchange(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                            output frame_t reply, output bit returned);
        received.delete();
        outstanding = 1'b1;
        send_bytes.push_back(header);
        send_bytes.push_back(address);
        send_bytes.push_back(data);
        returned = 1'b0;
        reply = '0;
        for (int wait_cycles = 0; wait_cycles < 120; wait_cycles++) begin
            @(negedge ring_clk);
            if (received.size() > 0) begin
                reply = received.pop_front();
                returned = 1'b1;
                break;
            end
        end
        #0.001;
        outstanding = 1'b0;
    endtask

    task automatic send_only(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data);
        received.delete();
        send_bytes.push_back(header);
        send_bytes.push_back(address);
        send_bytes.push_back(data);
    endtask

    task automatic quiet(input int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

endmodule
