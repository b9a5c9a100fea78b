include = "signoff/blansko_er.limits.toml"
design = "designs/blansko_er.json"

# where the channel's hardened views are; an early run may point it at others
[vars]
channel_views = "build/er_channel"

[files]
synth = "build/blansko_er/synth.v"
odb = "build/blansko_er/final.odb"
gds = "build/blansko_er/final.gds"

# modes: full rate, half rate, scan shift
[[mode]]
name = "full"
sdc = ["constraints/blansko_er.sdc"]
vars = { MODE = "full" }

[[mode]]
name = "half"
sdc = ["constraints/blansko_er.sdc"]
vars = { MODE = "half" }

[[mode]]
name = "shift"
sdc = ["constraints/blansko_er.sdc"]
vars = { MODE = "shift" }

# The chains move only in shift mode. In the others scan_in is a static,
# asynchronous input with a bound (constraints), and scan_out has a budget.
[[timing.port]]
name = ["scan_out*"]
modes = ["full", "half"]
output_pct = [0, 50]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# the channel partition, placed four times
[[macro]]
name = "er_channel"
lef = "$channel_views/er_channel.lef"
gds = "$channel_views/final.gds"
lib = { SS = "$channel_views/er_channel_SS.lib", TT = "$channel_views/er_channel_TT.lib", FF = "$channel_views/er_channel_FF.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the top's 12 chains after placement"

# scan ports in the functional modes
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["full", "half"]
reason = "scan_in is read only in shift mode, where scan_en selects it; in full and half rate the tester holds it, and the chain heads of the top and of the partitions take their functional input"

[[crossing]]
scheme = "other"
from = ["u_ch*.scan_out", "u_*_sync*.u_stage2"]
to = ["scan_out"]
modes = ["full", "half"]
reason = "chain ends reach scan_out, which the tester reads only in shift mode; the top's chain 11 ends on its last ring_clk flop by place, the second stage of one of the ring's synchronizers (the reset's in some layouts, the acknowledge's in others)"

# raw resets into the partitions, each synchronised inside its partition
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n*"]
to = ["u_ch*.core_rst_n", "u_ch*.ring_rst_n", "u_ch*.rx_rst_n"]
modes = ["full", "half"]
reason = "a partition pin whose reset is synchronised inside the partition, in every domain it acts in; the partition's own sign-off judges those chains with its reset entry"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_ring_reset_sync.u_stage1"]
modes = ["full", "half"]
reason = "raw reset pins, each synchronized in the top's own domains"

# register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_top_node.request", "u_top_node.ack_q"]
reason = "four-phase request and acknowledge between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_top_node.request_write", "u_top_node.request_address", "u_top_node.request_data", "u_top_node.result_q"]
reason = "held while the request or the acknowledge is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; they feed only SI pins"
