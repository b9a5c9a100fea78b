`timescale 1ns/1ps
// Reference model of framing, routing and stepping, and the per-output scoreboard
package er_ref_model;
    import er_tb_pkg::*;

    class er_packet;
        int    source;
        int    target;
        int    length;
        bit    lossable;
        bit    zero_fill;
        real   head_capture_ns;
        real   returned_ns = -1.0;
        longint tail_entry_edge;
        longint head_out_edge;
        flit_t flits[$];
    endclass

    class er_scoreboard;
        localparam int TAIL_SLACK = 16;
        // shadow configuration
        bit [2:0] route [8][4];
        bit [1:0] input_class [8];
        bit [1:0] seam;

        // input framing
        er_packet framing [8];
        int       framing_count [8];
        bit       drop_to_head [8];
        bit       lossy_window [8];
        int       headless [8];
        int       marker [8];
        int       completed [8];

        // expected packets per (input, output)
        er_packet pending [64][$];

        // places of each receive path, in order of capture
        er_packet counted [4][$];

        // output checkers
        er_packet current [8];
        int       current_index [8];
        bit       current_zero [8];
        bit       output_blind [8];
        int       pads_left [4];

        int       latency_max;
        int       latency_heads;
        longint   packets_delivered;
        longint   packets_lost;
        int       delivered_from [8];
        int       arrival_order [8][$];
        real      delivered_ns [8];

        function new();
            reset_config();
            for (int i = 0; i < 8; i++) begin
                framing[i] = null;
                framing_count[i] = 0;
                drop_to_head[i] = (i < 4);
                lossy_window[i] = 1'b0;
                headless[i] = 0;
                marker[i] = 0;
                completed[i] = 0;
                current[i] = null;
                current_index[i] = 0;
                current_zero[i] = 1'b0;
                output_blind[i] = 1'b1;
            end
            for (int n = 0; n < 4; n++) pads_left[n] = 8;
            for (int i = 0; i < 8; i++) begin
                delivered_from[i] = 0;
                delivered_ns[i] = 0.0;
            end
            latency_max = 0;
            latency_heads = 0;
            packets_delivered = 0;
            packets_lost = 0;
        endfunction

        function void reset_config();
            for (int i = 0; i < 8; i++) begin
                for (int d = 0; d < 4; d++) route[i][d] = 3'd0;
                input_class[i] = 2'd0;
            end
            seam = 2'd0;
        endfunction

        // routing

        static function int direction(logic [63:0] data);
            logic signed [4:0] dx;
            logic signed [4:0] dy;
            dx = data[4:0];
            dy = data[9:5];
            if (dx > 0) return 0;
            if (dx < 0) return 1;
            if (dy > 0) return 2;
            if (dy < 0) return 3;
            return 4;
        endfunction

        function int target_of(int source, logic [63:0] data);
            int d;
            d = direction(data);
            if (d == 4) return 4 + int'(data[12:11]);
            return int'(route[source][d]);
        endfunction

        function logic [63:0] stepped(int target, logic [63:0] data);
            logic [63:0] result;
            result = data;
            if (target < 4) begin
                case (seam)
                    2'd0: result[4:0] = data[4:0] - 5'd1;
                    2'd1: result[9:5] = data[9:5] - 5'd1;
                    2'd2: result[4:0] = data[4:0] + 5'd1;
                    2'd3: result[9:5] = data[9:5] + 5'd1;
                endcase
            end
            return result;
        endfunction

        // register shadow

        function void register_written(int hop, int address, int value);
            if (hop != 0) return;
            if (address < 'h20) route[address[4:2]][address[1:0]] = value[2:0];
            else if (address < 'h28) input_class[address - 'h20] = value[1:0];
            else if (address == 'h28) seam = value[1:0];
            else if (address >= 'h30 && address < 'h38) headless[address - 'h30] = 0;
            else if (address >= 'h38 && address < 'h40) marker[address - 'h38] = 0;
            else if (address >= 'h40 && address < 'h44) completed[address - 'h40] = 0;
        endfunction

        function int top_register(int address);
            if (address < 'h20) return int'(route[address[4:2]][address[1:0]]);
            if (address < 'h28) return int'(input_class[address - 'h20]);
            if (address == 'h28) return int'(seam);
            if (address >= 'h30 && address < 'h38) return headless[address - 'h30];
            if (address >= 'h38 && address < 'h40) return marker[address - 'h38];
            if (address >= 'h40 && address < 'h44) return completed[address - 'h40];
            return 0;
        endfunction

        // reference model of the input framing

        function void input_flit(int source, flit_t f, real capture_ns);
            er_packet p;
            flit_t    out;
            int       k;
            bit       last;
            if (drop_to_head[source]) begin
                if (!f.head) return;
                drop_to_head[source] = 1'b0;
            end
            if (framing[source] == null) begin
                // the seam capture drops these itself
                if (!f.head) begin
                    if (source >= 4) headless[source] = saturate(headless[source] + 1);
                    return;
                end
                p = new;
                p.source = source;
                p.length = f.data[10] ? 9 : 1;
                p.target = target_of(source, f.data);
                p.lossable = lossy_window[source];
                p.zero_fill = lossy_window[source];
                p.head_capture_ns = capture_ns;
                p.tail_entry_edge = (p.target < 4) ? tx_edges[p.target] : 0;
                if (source < 4) counted[source].push_back(p);
                if (f.tail != (p.length == 1)) marker[source] = saturate(marker[source] + 1);
                out.tail = (p.length == 1);
                out.head = 1'b1;
                out.data = stepped(p.target, f.data);
                p.flits.push_back(out);
                pending[source * 8 + p.target].push_back(p);
                if (p.length > 1) begin
                    framing[source] = p;
                    framing_count[source] = 1;
                end
            end else begin
                p = framing[source];
                k = framing_count[source];
                last = (k == p.length - 1);
                if (f.head || (f.tail != last)) marker[source] = saturate(marker[source] + 1);
                out.tail = last;
                out.head = 1'b0;
                out.data = f.data;
                p.flits.push_back(out);
                if (p.target < 4) p.tail_entry_edge = tx_edges[p.target];
                framing_count[source] = k + 1;
                if (last) framing[source] = null;
            end
        endfunction

        // output checkers

        function void seam_capture(int channel, flit_t f, real time_ns);
            if (output_blind[channel]) return;
            if (pads_left[channel] > 0) begin
                if (f != pad_flit())
                    bench_fail($sformatf("so%0d: flit %0d after core reset is %s, not a pad", channel, 8 - pads_left[channel], flit_text(f)));
                pads_left[channel]--;
                pads_checked++;
                return;
            end
            output_flit(channel, f, time_ns);
        endfunction

        function void output_flit(int target, flit_t f, real time_ns);
            er_packet p;
            int       source;
            int       q;
            int       k;
            flit_t    zero;
            if (output_blind[target]) return;
            if (current[target] == null) begin
                if (!f.head) begin
                    bench_fail($sformatf("output %0d: flit %s without head marker between packets", target, flit_text(f)));
                    return;
                end
                source = int'(f.data[63:61]);
                q = source * 8 + target;
                p = null;
                while (pending[q].size() > 0) begin
                    p = pending[q][0];
                    if (p.flits.size() > 0 && p.flits[0] == f) break;
                    if (!p.lossable) break;
                    void'(pending[q].pop_front());
                    packets_lost++;
                    p = null;
                end
                if (p == null) begin
                    bench_fail($sformatf("output %0d: unexpected head %s (no packet from input %0d pending here)", target, flit_text(f), source));
                    return;
                end
                if (p.flits[0] != f) begin
                    bench_fail($sformatf("output %0d: head %s, expected %s from input %0d", target, flit_text(f), flit_text(p.flits[0]), source));
                    return;
                end
                void'(pending[q].pop_front());
                if (target >= 4 && source < 4) note_latency(p, time_ns);
                if (target < 4) p.head_out_edge = tx_edges[target];
                arrival_order[target].push_back(source);
                current[target] = p;
                current_index[target] = 1;
                current_zero[target] = 1'b0;
            end else begin
                p = current[target];
                k = current_index[target];
                zero.tail = (k == p.length - 1);
                zero.head = 1'b0;
                zero.data = 64'd0;
                if (!current_zero[target] && k < p.flits.size() && f == p.flits[k]) begin
                end else if (p.zero_fill && f == zero) begin
                    current_zero[target] = 1'b1;
                end else if (k < p.flits.size()) begin
                    bench_fail($sformatf("output %0d: flit %0d of packet from input %0d is %s, expected %s", target, k, p.source, flit_text(f), flit_text(p.flits[k])));
                end else begin
                    bench_fail($sformatf("output %0d: flit %0d of packet from input %0d is %s before that flit entered", target, k, p.source, flit_text(f)));
                end
                current_index[target] = k + 1;
            end
            if (current_index[target] >= p.length) begin
                if (current_zero[target]) completed[p.source] = saturate(completed[p.source] + 1);
                if (target < 4 && !p.zero_fill && !current_zero[target]) tail_wait(target, p);
                p.returned_ns = $realtime;
                current[target] = null;
                packets_delivered++;
                delivered_from[p.source]++;
                delivered_ns[p.source] = time_ns;
            end
        endfunction

        // Inside a packet our transmitter does not wait for the stop, so once the head is
        // out the tail follows at the pace the packet reached the chip. A gap may only
        // come from an empty escape stage, which the tail's own way through the chip
        // bounds.
        function void tail_wait(int target, er_packet p);
            longint since_head;
            longint since_entry;
            since_head = tx_edges[target] - p.head_out_edge;
            since_entry = tx_edges[target] - p.tail_entry_edge;
            if (since_head > p.length - 1 && since_entry > tx_tail_wait_max) tx_tail_wait_max = int'(since_entry);
            if (since_head > p.length - 1 + TAIL_SLACK && since_entry > TAIL_SLACK)
                bench_fail($sformatf("so%0d: tail of a packet from input %0d launched %0d tx_clk cycles after its head and %0d after it entered the chip",
                                     target, p.source, since_head, since_entry));
        endfunction

        // Whether the places of a receive path may have been above 2 at any time from
        // from_ns to to_ns. A place counts from the capture of its head until return_ns
        // after its tail left the chip.
        function bit places_over(int channel, real from_ns, real to_ns, real return_ns);
            er_packet keep[$];
            int       count;
            count = 0;
            foreach (counted[channel][j]) begin
                er_packet p;
                p = counted[channel][j];
                if (p.returned_ns >= 0.0 && p.returned_ns + return_ns <= from_ns) continue;
                keep.push_back(p);
                if (p.head_capture_ns <= to_ns) count++;
            end
            counted[channel] = keep;
            return count > 2;
        endfunction

        function void note_latency(er_packet p, real time_ns);
            real span;
            int  cycles;
            span = (time_ns - p.head_capture_ns) / core_period_ns;
            cycles = 1 + int'($ceil(span - 1.0e-3));
            latency_heads++;
            if (cycles > latency_max) latency_max = cycles;
        endfunction

        // resets

        // The seam outputs stay checked in a core reset. A flit launched before the reset
        // reaches the transmit stage must still continue what was sent, and the far link
        // fails any flit launched after that.
        function void core_reset_assert();
            for (int o = 4; o < 8; o++) output_blind[o] = 1'b1;
            for (int n = 0; n < 4; n++) counted[n].delete();
        endfunction

        function void core_reset_release();
            for (int q = 0; q < 64; q++) pending[q].delete();
            for (int i = 0; i < 8; i++) begin
                framing[i] = null;
                drop_to_head[i] = (i < 4);
                lossy_window[i] = 1'b0;
                headless[i] = 0;
                marker[i] = 0;
                completed[i] = 0;
                current[i] = null;
                output_blind[i] = 1'b0;
            end
            for (int n = 0; n < 4; n++) begin
                pads_left[n] = 8;
                counted[n].delete();
            end
            reset_config();
        endfunction

        function void rx_reset_assert(int channel);
            lossy_window[channel] = 1'b1;
            counted[channel].delete();
            for (int o = 0; o < 8; o++) begin
                foreach (pending[channel * 8 + o][j]) begin
                    pending[channel * 8 + o][j].lossable = 1'b1;
                    pending[channel * 8 + o][j].zero_fill = 1'b1;
                end
                if (current[o] != null && current[o].source == channel) current[o].zero_fill = 1'b1;
            end
            if (framing[channel] != null) begin
                framing[channel].lossable = 1'b1;
                framing[channel].zero_fill = 1'b1;
            end
        endfunction

        // The bench knows that the first packets from this input to the target are already in
        // its escape stage and that the next head is held at the top, so those stay due and
        // the held packet must never arrive.
        function void rx_reset_held(int channel, int target, int granted);
            er_packet keep[$];
            int       due;
            due = 0;
            for (int o = 0; o < 8; o++) begin
                due += pending[channel * 8 + o].size();
                if (current[o] != null && current[o].source == channel) due++;
            end
            if (pending[channel * 8 + target].size() != granted + 1 || due != granted + 1)
                bench_fail($sformatf("bench: input %0d has %0d packets due at output %0d and %0d in all at its reset, planned %0d",
                                     channel, pending[channel * 8 + target].size(), target, due, granted + 1));
            for (int j = 0; j < granted && j < pending[channel * 8 + target].size(); j++) begin
                pending[channel * 8 + target][j].lossable = 1'b0;
                pending[channel * 8 + target][j].zero_fill = 1'b0;
                keep.push_back(pending[channel * 8 + target][j]);
            end
            pending[channel * 8 + target] = keep;
        endfunction

        function void rx_reset_release(int channel);
            lossy_window[channel] = 1'b0;
            counted[channel].delete();
            framing[channel] = null;
            drop_to_head[channel] = 1'b1;
        endfunction

        // drain status

        function int outstanding();
            int count;
            count = 0;
            for (int q = 0; q < 64; q++)
                foreach (pending[q][j]) if (!pending[q][j].lossable) count++;
            for (int o = 0; o < 8; o++) if (current[o] != null) count++;
            return count;
        endfunction

        function void report_outstanding();
            for (int q = 0; q < 64; q++)
                foreach (pending[q][j])
                    if (!pending[q][j].lossable)
                        bench_fail($sformatf("packet from input %0d to output %0d never arrived, head %s", q / 8, q % 8, flit_text(pending[q][j].flits[0])));
            for (int o = 0; o < 8; o++)
                if (current[o] != null)
                    bench_fail($sformatf("output %0d stopped after %0d of %0d flits of a packet from input %0d", o, current_index[o], current[o].length, current[o].source));
        endfunction

        function int outstanding_from(int source);
            int count;
            count = 0;
            for (int o = 0; o < 8; o++) begin
                foreach (pending[source * 8 + o][j]) if (!pending[source * 8 + o][j].lossable) count++;
                if (current[o] != null && current[o].source == source) count++;
            end
            return count;
        endfunction

        function void forget_lossable();
            er_packet keep[$];
            for (int q = 0; q < 64; q++) begin
                keep.delete();
                foreach (pending[q][j]) if (!pending[q][j].lossable) keep.push_back(pending[q][j]);
                pending[q] = keep;
            end
        endfunction
    endclass

    er_scoreboard scoreboard;

endpackage
