c03 and c04: the partition with port buffers, a scan_en tree and hold repair in every mode
==========================================================================================

Both runs rebuilt ``er_channel`` with ``make final-views-er_channel`` and ran
``signoff run signoff/er_channel.toml`` on the result.

c03 (commit ``9848335``) buffered every input port and gave ``scan_en`` its
tree: 93 port buffers and 100 buffers on ``scan_en``. The tree stage repaired
hold in half and shift as well as in full mode. Sign-off passed crossings with
the chain-end entry and the regs gate run on the final netlist with the
bench's pause while shifting, and failed hold at half rate again::

    hold/half/SS  -0.137 ns   u_escape.g_entry[4].flit_q[29] to u_tx.so_data_q[29]
    hold/half/TT  -0.084 ns

The flow's own timer had that path at +74.6 ps. Its clock gate Liberty holds
a ``when`` condition under which OpenSTA passes no rising edge while the
enable is held at 1, so the divided clock behind the half-rate gate got no
source latency in the flow (0 ps against 169 ps at sign-off). The flow's
run-time Liberty copies now drop that condition, as the sign-off's do.

c04 (commit ``0b47f76``) is the same flow with that Liberty, the clock muxes,
gates and divider in SLVT, and propagated generated clocks in every repair
session. Flow figures:

======================================  ===================================
Stage                                   Result
======================================  ===================================
clock trees and repair (129 s)          setup +8.5 ps, hold +8.9 ps (full, SS and FF)
half and shift hold repair              +25.0 ps each
global route and repair (71 s)          setup +2.0 ps, hold +23.8 ps
detailed route (958 s, 8 threads)       0 router violations
SLVT share                              23.9% of 20,191 cells
======================================  ===================================

Sign-off (``build/signoff/er_channel.c04``, 47 minutes on 6 cores)::

    SIGNOFF FAIL er_channel (not signed off): 22 passed; failed: gatesim, crossings, slack; open: electrical, record

gatesim, crossings and slack failed only because their pending rows had
nothing left under them. Slack at sign-off, in ns:

=====  ==================  ==================  ==================
Mode   SS setup / hold     TT setup / hold     FF setup / hold
=====  ==================  ==================  ==================
full   +0.009 / +0.049     +0.054 / +0.036     +0.051 / +0.023
half   +0.009 / +0.049     +0.024 / +0.036     +0.021 / +0.023
shift  +4.224 / +0.022     +4.350 / +0.016     +4.413 / +0.011
=====  ==================  ==================  ==================

The seam window held at every corner: the outputs' setup margin was 21 to
54 ps and their hold margin 50 to 68 ps. Other figures: IR drop 0.37%, power
12.6 mW on the workload, utilization 63.8%, 21,807 placed cells, wire length
118,761 um, DRC and LVS pass, coverage 98.3% of lines and 97.3% of branches,
mutants 93.3% and 95.0% in control.

What stayed open:

* electrical, port buffers: ``scan_clk`` meets the clock muxes with no
  buffer, since placement held it out of ``buffer_ports``, and ``tx_clk`` is
  driven by the forwarding NOR itself. ``scan_clk`` now gets its buffer at
  placement, and the forwarded clock a BUFx4f after the NOR, which moves its
  edge about 20 ps later, towards the middle of the window.
* record: written by the run that signs off.
