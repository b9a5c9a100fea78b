t02: the top routed
===================

``make finish-blansko_er`` on commit ``0b47f76`` with the partition views of
run c04, then ``signoff run signoff/blansko_er.toml -D
channel_views=build/er_channel_c04`` (a copy of those views), stopped after
the checks below.

======================================  ===================================
Stage                                   Result
======================================  ===================================
clock trees and repair (173 s)          setup -2.4 ps, hold +8.8 ps (full, SS and FF together)
global route and repair (248 s)         0 overflow; setup 0.0 ps, hold -0.5 ps
detailed route (2,170 s, 8 threads)     0 router violations
SLVT share after repair                 8.1% of 36,149 cells
======================================  ===================================

The flow's half-rate hold repair read -53 ps that it could not mend. With one
corner loaded at a time, SS and FF, every hold path met (+19 ps at FF): with
two corners the divided clocks at the partitions' pins take mixed latencies.
The flow now leaves the seam outputs out of its repair, since only sign-off,
one corner at a time, can judge them.

Sign-off timing at SS, full mode: setup -43.6 ps on 203 endpoints, all on
paths out of the partitions (``esc_free``, ``rxf_flit``, ``rxf_valid``) into
the crossbar's output registers, and hold met (+29 ps SS, +10 ps FF)::

    -0.0436  u_ch3/esc_free[0] to u_crossbar.g_output[3].flit_q[40]
             launch: u_ch3/core_clk at 180 ps, esc_free at 541 ps
             capture: u_crossbar.g_output[3].flit_q[40]/CLK at 309 ps

The top's registers came about 40 ps before the partitions' even with three
delay buffers ahead of the register tree, so the flow now uses five and keeps
20 ps of setup margin at the top. In shift, 332 endpoints failed by up to
4.6 ns between ``scan_clk`` and ``rx_clkN``: the partitions' models give
their receive registers on ``rx_clk``, where in shift they run on
``scan_clk``. The top's shift constraints now drop those crossings.

The netlist checks did not run: the delay buffers had the names of their
nets, which yosys refused (``Cannot add cell register_tree_delay_13534``).
They have names of their own since. lock, size, design, placement, lvs,
corners, routing, bench and coverage passed before the run was stopped.
