include = "signoff/er_channel.limits.toml"
design = "designs/er_channel.json"

[files]
synth = "build/er_channel/synth.v"
odb = "build/er_channel/final.odb"
gds = "build/er_channel/final.gds"

# modes: full rate, half rate, scan shift
[[mode]]
name = "full"
sdc = ["constraints/er_channel.sdc"]
vars = { MODE = "full" }

[[mode]]
name = "half"
sdc = ["constraints/er_channel.sdc"]
vars = { MODE = "half" }

[[mode]]
name = "shift"
sdc = ["constraints/er_channel.sdc"]
vars = { MODE = "shift" }

# Port budgets of the partition, set by the top's: the seam ports as at the
# top's pins, the core side as the top's logic leaves them.
[[timing.port]]
name = ["si*"]
modes = ["full"]
input_ns = [0.35, 0.65]
against = "pin"

[[timing.port]]
name = ["si*"]
modes = ["half"]
input_ns = [0.85, 1.15]
against = "pin"

# within 100 ps of the forwarded clock's falling edge
[[timing.port]]
name = ["so*"]
modes = ["full", "half"]
output_ns = [0.1, -0.1]
against = "pin"
load_ff = 10.0

# route lookup, arbitration and the queues' state at the top follow rxf_flit
# in the same cycle (80%, since 70% left the top 54 ps short in run t23)
[[timing.port]]
name = ["rxf_flit*", "rxf_valid", "rxf_reset"]
modes = ["full", "half"]
output_pct = [0, 80]

# rxf_pop follows rxf_valid through the top's receive input, across the band
[[timing.port]]
name = ["rxf_pop"]
modes = ["full", "half"]
input_pct = [0, 65]

# straight from registers of the top's crossbar and receive inputs
[[timing.port]]
name = ["txf_flit*", "txf_valid", "rxf_done"]
modes = ["full", "half"]
input_pct = [0, 40]

# esc_free feeds the bubble test at the top
[[timing.port]]
name = ["esc_free*"]
modes = ["full", "half"]
output_pct = [0, 60]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["full", "half"]
input_pct = [0, 50]
output_pct = [0, 50]

# The chains move only in shift mode, and we bound their pins in the others.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["full", "half"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["tx_clk"]
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the 12 chains after placement"

# The last flop of a chain drives its scan_out port, which is read only while
# shifting; in the functional modes nothing samples it. Chain 11 ends on the
# last ring_clk flop by place, which differs between layouts.
[[crossing]]
scheme = "other"
from = ["u_skid.*", "u_fifo.*", "u_ring_node.*"]
to = ["scan_out"]
modes = ["full", "half"]
reason = "chain ends on receive-path and ring flops reach scan_out, which the tester reads only in shift mode; the chains are stitched by place, so which flop ends a chain moves with the layout (a ring node flop in c14 and c18, u_skid.read_select in c19)"

# receive path into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.flit_q"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it"

# returned places into rx_clk
[[crossing]]
scheme = "synchroniser"
from = ["returned_gray"]
reason = "Gray-coded count of returned places, one bit changes per step"

# stop into the transmit clock
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_capture.stop_q", "u_skid.request_q"]
reason = "captured si_stop and the skid's stop request are levels on rx_clk"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
modes = ["full", "half"]
reason = "raw reset pins, each synchronized in every domain it acts in"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_stage2", "u_core_rx_reset_sync.u_stage2"]
reason = "the receive side leaves reset only after the core side has left it"

# register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ack_q"]
reason = "four-phase request and acknowledge between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.result_q"]
reason = "held while the request or the acknowledge is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; they feed only SI pins"
