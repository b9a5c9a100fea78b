`timescale 1ns/1ps
// Mesh source and sink of one port, working on the falling edge of core_clk
module er_mesh_port #(
    parameter int PORT = 0
) (
    input  logic        core_clk,
    output logic [65:0] mi_flit,
    output logic        mi_valid,
    input  logic        mi_ready,
    input  logic [65:0] mo_flit,
    input  logic        mo_valid,
    output logic        mo_ready
);
    import er_tb_pkg::*;
    import er_ref_model::*;

    initial begin
        mi_flit = 66'd0;
        mi_valid = 1'b0;
        mo_ready = 1'b0;
    end

    flit_t       offered = '0;
    bit          offering = 1'b0;
    logic [65:0] held_flit = 66'd0;
    bit          holding = 1'b0;
    real         shown_ns = 0.0;

    // Inputs driven here are sampled by the design at the next rising edge, together with
    // the outputs read here, so a handshake is decided on this edge.
    always @(negedge core_clk) begin
        bit ready_next;

        // reset levels
        if (!test_mode_on) begin
            if (core_reset_settled && mi_ready) bench_fail($sformatf("mi%0d_ready high during core reset", PORT));
            if (core_reset_settled && mo_valid) bench_fail($sformatf("mo%0d_valid high during core reset", PORT));
        end

        if (test_mode_on || scan_running) begin
            offering = 1'b0;
            holding = 1'b0;
            mi_valid <= 1'b0;
            mo_ready <= 1'b0;
        end else begin
            // source
            if (mesh_flush[PORT]) begin
                offering = 1'b0;
                mesh_flush[PORT] = 1'b0;
            end
            if (!offering && mesh_queue[PORT].size() > 0 && $urandom_range(99) >= mesh_gap_percent[PORT]) begin
                offered = mesh_queue[PORT].pop_front();
                offering = 1'b1;
            end
            mi_valid <= offering;
            mi_flit <= offering ? 66'(offered) : {$urandom, $urandom, $urandom};
            if (offering && mi_ready) begin
                scoreboard.input_flit(4 + PORT, offered, 0.0);
                mesh_accepted[PORT]++;
                offering = 1'b0;
            end

            // sink
            case (mesh_ready_mode[PORT])
                1: ready_next = ($urandom_range(99) < mesh_ready_percent[PORT]);
                2: ready_next = 1'b0;
                default: ready_next = 1'b1;
            endcase
            mo_ready <= ready_next;
            if (core_in_reset) begin
                holding = 1'b0;
            end else if (mo_valid) begin
                if (!holding) shown_ns = $realtime;
                else if (mo_flit != held_flit)
                    bench_fail($sformatf("mo%0d_flit changed from %s to %s while not ready", PORT, flit_text(held_flit), flit_text(mo_flit)));
                if (ready_next) begin
                    scoreboard.output_flit(4 + PORT, mo_flit, shown_ns - core_period_ns / 2.0);
                    mesh_taken[PORT]++;
                    holding = 1'b0;
                end else begin
                    holding = 1'b1;
                    held_flit = mo_flit;
                end
            end else begin
                if (holding) bench_fail($sformatf("mo%0d_valid fell before the flit %s was taken", PORT, flit_text(held_flit)));
                holding = 1'b0;
            end
        end
    end

endmodule
