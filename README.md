# Blansko-ER

Blansko-ER is the die-edge mesh bridge of a wafer-scale processor. It joins
one die's on-die mesh to one reticle seam: four channels cross the seam, each
a 64-bit flit link in both directions with a forwarded clock and a stop wire,
and four valid/ready mesh ports face the die. Each channel is a hardened
partition (`er_channel`, placed four times). The top (`blansko_er`) holds eight
128x64 SRAM queues, routing with the bubble rule, round-robin allocation, an
8x8 flit crossbar, a 288-bit pass-through bus and the register ring. The kit
is ASAP7; the core clock is 1.0 GHz at SS, 0.63 V, 100 C, in three modes:
full rate, half rate and scan shift.

![The routed top](doc/images/blansko_er_routed.png)

The routed top (run t03), 256.6 x 177.1 um: the four partitions along the
north edge under the seam pins, the eight SRAMs upright in the band below,
the mesh ports on the south edge and the pass-through bus west and east.

**Status.** The partition is signed off: `signoff run` on its routed layout
says SIGNOFF PASS (run c05, recorded in `runs/signoff.csv`). The top is
routed with four copies of that partition and eight SRAMs, with no overflow
and no router violations, but it is not signed off. Its first whole sign-off
run (t03) fails on IR drop (9.4%), timing at the scan ports, port buffers,
clock slew on one leaf, parasitics of the seam nets that abut the
partitions' pins, and crossings at the scan ports; every functional path
inside the top meets there. The RTL is frozen at
commit `6cc3690` (see below). The open items are listed below and in
[signoff/pending](signoff/pending).

## Targets and results

Figures come from the runs in [runs/](runs/README.rst), which name their
commits. Sign-off figures are the `signoff` command's; the flat timing and
clock figures come from our own scripts (`make flat-timing clock-report`) on
both levels' netlists and SPEFs. Figures at the top rest on the SRAM's
typical-only model and are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Full-rate throughput, least channel direction | 999 flits / 1000 cycles | 1000 | bench `workload` (c05 `b629e4c`) | met |
| Half-rate throughput | 499 flits / 1000 cycles | 500 | bench `half` (c05 `b629e4c`) | met |
| Rate switch under traffic, shortest `tx_clk` phase | 450 ps, no flit lost | at least 500 ps, none lost | bench `rate_switch` (c05 `b629e4c`) | met |
| Head latency, seam pins to ejection SRAM write | 9 core cycles | 9 by design; 10 measured to `moP` against a bound of 12 | bench `latency` (c05 `b629e4c`) | met |
| Partition sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS: setup +24.2 ps, hold +5.1 ps at worst; seam window 30 ps after and 32 ps before the forwarded clock's edge; DRC and LVS pass; 0 router violations | c05 `b629e4c` | closed |
| Partition IR drop, power | at most 1% | 0.38%; 12.7 mW on the workload at TT | c05 `b629e4c` | met |
| Partition coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.3% / 97.3%; 93.3% and 95.0% | c05 `b629e4c` | met; three survivors got checks after the run |
| Top sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass: setup -5.6 ps (full) and -35.6 ps (half) at SS, output hold -17.9 ps at FF, all at scan ports; hold -2.4 ps at FF in shift; IR drop 9.4% against 1%, clock slew 75.6 ps against 60 on 68 pins, crossings, parasitics (556 abutting seam nets) and port buffers open; DRC (0 violations), LVS, levels, grid, routing, power, equivalence, mutants and 24 gate simulations pass | t03 `adf64f2` | open |
| Top routing | no overflow, no violations | 0 overflow at global route, 0 router violations | t03 `adf64f2` | met |
| Flat timing across the hierarchy | setup and hold 0 ps | setup -97.2 ps (SS) and hold -21.0 ps (SS), -8.3 ps (FF), all at ports; no path inside either level misses | t03 `adf64f2` | open |
| `core_clk` over both levels | 600 ps insertion, 100 ps skew; 330 ps to each partition pin | insertion 427 ps; skew 248 ps at SS (150 ps at FF); 142 to 171 ps to the partition pins, 166 to 181 ps inside | t03 `adf64f2` | skew open |
| `tx_clkN` from the partition pin, both rates | 420 ps, 80 ps skew; seam flops within 10 ps | 222 to 236 ps at full rate, 288 to 294 ps at half rate (SS); seam flops within 4.1 ps; seam data 26 to 39 ps before the forwarded clock's falling edge | t03 `adf64f2` | met |
| `rx_clkN` | 350 ps, 80 ps skew | 139 ps, skew 21 ps (SS) | t03 `adf64f2` | met |
| Outline, partition | 2:1, 58% at placement | die 54.0 x 108.0 um (5,832 um2), core 51.84 x 105.84 um (5,487 um2); 63.9% routed | c05 `b629e4c` | met |
| Outline, top | band of about 60 um under the partitions | die 256.6 x 177.1 um (45,450 um2), core 254.4 x 175.0 um (44,518 um2); band 69.1 um | t03 `adf64f2` | met; the band grew for routing (g01, g02) |
| Channels between partitions | at most 12 um | 12.0 um | r02 `6cc3690` | met |
| Cells, partition / top (limits 42,000 / 32,000) | plan 21,000 / 16,000 | 19,342 / 26,072 at synthesis | r02 `6cc3690` | within the limits; the top is 63% over its estimate |
| SLVT share | at most 25% | partition 22.1%, top 9.0% of standard cells | c05 `b629e4c`, t03 `adf64f2` | met |
| Scan chains | at most 500 flops, none crossing a partition | 12 chains of 393 to 394 (partition), 12 of 425 to 426 (top); shift simulation through all 60 chains of the final netlists, seam quiet | s01 `ad8ab42`, c05 and t03 | met |

## Using it

The project needs these tools on the path: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout, GNU make, and, for `make model`, rumur and gcc. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`. Nothing outside this repository and
those tools is read.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | bench, coverage and mutants on the RTL for both levels, the proof of the top's surviving mutant, the early constraint check of each level, the partition through global placement with its gate on unconstrained endpoints, unmatched names, macros and supplies, the floorplan and scan target check and its failing case, and the reset simulation and its failing case |
| `make signoff` | both levels from synthesis to GDS, `signoff run` on each, flat timing, the clock report, outlines, utilization and SLVT share, the tests of those scripts, the shift simulation through every chain of the final netlists and its failing case, and the reset simulation |
| `make finish-er_channel final-views-er_channel finish-blansko_er` | the layouts alone |
| `make flat-timing clock-report layout-figures` | our own reports on the final layouts, in `build/reports` |
| `make model` | the protocol models (outside CI, about 5 minutes) |
| `make reset-sim` | the four-state reset simulation |

The flow pins its thread count (8, and 8 for detailed routing), since its
results repeat exactly only at a fixed count. In runs c05 and t03 the partition
took about 45 minutes to GDS and 45 to sign off, and the top about 70 and 56,
so a clean `make signoff` takes about four hours.

## RTL freeze

The RTL is frozen at commit `6cc3690`: every layout and sign-off run above
was built from the RTL of that commit. From here on an RTL change needs a
reason from a report, a review or a failing test.

Build results go to `build/`, which is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/models.rst](doc/models.rst): the protocol models and their findings
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [runs/](runs/README.rst): runs table and run records
- [signoff/pending](signoff/pending): what is not met yet

The reference document is "Pipelining Router Design Improves Parallel System
Performance" (Section II for the bubble algorithm, Section II.A for the input
port without acknowledgement).
