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

The routed top of release 1.1 (run t21), 256.6 x 179.55 um: the four
partitions under the seam pins with their seam buffer rows above them, the
eight SRAMs upright in the band below, the mesh ports on the south edge and
the pass-through bus west and east.

**Status.** Release 1.1 passes the `signoff` command at both levels, in full
rate, half rate and shift at SS, TT and FF, and with `--release`. Every
numeric target below is met. One item of the function is not: a ring of two
bridges can lock in the escape ring through its receive paths (S1). The
protocol models show what a fix needs (the receive path counted in places,
packets sent whole across the seam and a stop that offers the last free place
with a short pulse), and a register-level model of that fix drains at every
rate. It changes the seam protocol on both dies and cuts the one-flit rates
across the seam to about 180 per 1000 cycles, and the RTL does not have it
yet. The top's mutant 105 survives the
command's run and has a proof of its own. Both are listed in
[signoff/pending](signoff/pending).

Release 1.1 is release 1.0's RTL and design with a flow whose builds repeat:
lists of database handles are now walked in name order, where they used to
follow heap addresses. Three builds of that flow gave byte-identical
databases at both levels. The release build is c12 and t21: one clone with an
empty `build/` ran `make -j3 signoff`, which signed off the partition (27
checks) and ran every own script to a pass (flat timing, clock report,
outlines, utilization and SLVT share, the shift simulation through every
chain, the reset simulation, the gate-level rate switch, the floorplan and
scan checks, each with its failing case). The top's run in that make failed
only `levels`, since it had started beside the partition's run and found its
folder empty; `332a9de` makes it wait, and the top's run again gave SIGNOFF
PASS (29 checks). `make release` and `make handoff` then passed on that
clone. A second clone of `332a9de` then ran one `make -j3 signoff` from an
empty `build/` (c13 and t22, 79 minutes, exit 0): SIGNOFF PASS at both levels
(27 and 29 checks), every own script passing, and the same final databases,
DEFs and netlists as c12 and t20, byte for byte. The record is
[runs/t19_t22_repeatable_build.rst](runs/t19_t22_repeatable_build.rst).

## Targets and results

Figures come from the runs in [runs/](runs/README.rst), which name their
commits. Sign-off figures are the `signoff` command's; the flat timing and
clock figures come from our own scripts (`make flat-timing clock-report`) on
both levels' netlists and SPEFs. Figures at the top rest on the SRAM's
typical-only model and are estimates. c13 and t22 are the partition and the
top of one `make -j3 signoff` of `332a9de` from an empty `build/`; the release
build (c12, t20 and t21) gave the same databases and figures, and its
`--release` runs give the counts in brackets. The bench figures come from the
RTL, which is that of every build.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Full-rate throughput, least channel direction | 999 flits / 1000 cycles | 1000 | bench `workload`, c13 `332a9de` | met |
| Half-rate throughput | 499 flits / 1000 cycles | 500 | bench `half`, c13 `332a9de` | met |
| One-flit packets across the seam, through and entering | about 0.5 and 0.33 flit a cycle (plan) | 750 and 500 per 1000 cycles | bench, c13 `332a9de` | met |
| Rate switch under traffic, shortest pulse at the rate mux and at `tx_clk` | 450 ps, no flit lost | gate level on the routed partition: `tx_clk_mux` 494 ps (SS) and 497 ps (FF), `tx_clk` 495 ps at both; 3,907 flits checked a corner, none lost or doubled | `make rate-switch-gls`, c13 `332a9de` | met |
| Head latency, seam pins to ejection SRAM write | 9 core cycles | 9 by design; 10 measured to `moP` against a bound of 12 | bench `latency`, c13 `332a9de` | met |
| Partition sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks (28 with `--release`): setup +6.7 ps (full and half, SS), hold +2.0 ps (shift, FF, at `scan_in[6]`); seam outputs at least +30.4 ps of setup (half, FF) in their window; DRC and LVS pass; 0 router violations | c13 `332a9de` | closed |
| Partition IR drop, power | at most 1% a level | 0.38% (VSS), 0.33% (VDD); 12.7 mW on the workload at TT | c13 `332a9de` | met |
| Partition coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.3% / 97.3%; 100% (30 of 30) and 100% (20 of 20) | c13 `332a9de` | met |
| Top sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with `--release`): setup +12.1 ps (full and half, SS), hold +15.5 ps (full and half, SS, a seam output), +22.8 ps at FF and +24.1 ps in shift; seam outputs in their window; electrical, DRC, LVS, crossings; power 135.6 mW on the workload (estimate) | t22 `332a9de` | closed |
| Top IR drop | at most 1% a level | 0.91% (VDD), 0.89% (VSS), at an SRAM clock buffer (estimate) | t22 `332a9de` | met |
| Top coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.2% / 98.7%; 100% (30 of 30) and 95% (19 of 20; mutant 105 listed) | t22 `332a9de` | met |
| Top routing | no overflow, no violations | 0 overflow at global route (M6 32.8%, M7 4.3%), 0 router violations in routing and in the routed ECO, 393,763 um of wire | t22 | met |
| One routed database for all three modes | no mode-specific database | each level's sign-off times full, half and shift on its one final database | c13, t22 | met |
| Flat timing across the hierarchy | setup and hold 0 ps | setup +15.7 ps (full and half, SS); hold +23.5 ps (full and half, FF), +6.7 ps (shift, FF); TNS 0 everywhere | t22 `332a9de` | met |
| `core_clk` over both levels | 600 ps insertion, 100 ps skew; 330 ps to each partition pin, 250 ps inside | insertion 362.4 ps; skew among registers 38.5 ps at SS (324 to 362 ps), 32.7 ps at FF; the four dividers 213 to 220 ps; 176 to 184 ps to the partition pins, 167 to 170 ps inside | t22 `332a9de` | met |
| `tx_clkN` from the partition pin, both rates | 420 ps, 80 ps skew; seam flops within 10 ps | 225.6 to 228.5 ps at full rate, 290.8 to 292.1 ps at half rate (SS); skew 22.1 to 23.7 ps and 14.6 ps; seam flops within 4.4 ps; seam data 19.0 to 32.8 ps before the forwarded clock's falling edge | t22 `332a9de` | met |
| `rx_clkN` | 350 ps, 80 ps skew | 158.4 to 158.7 ps, skew 20.6 to 20.7 ps (SS) | t22 `332a9de` | met |
| Outline, partition | 2:1, 58% at placement; at most 5,832 um2 | die 54.0 x 108.0 um (5,832 um2), core 51.84 x 105.84 um; 58.0% at placement, 64.0% routed | c13 `332a9de` | met |
| Outline, top | at most 46,100 um2 | die 256.6 x 179.55 um (46,074 um2), core 254.45 x 177.39 um; 68.6% with macros | t22 `332a9de` | met |
| Channels between partitions | at most 12 um | 12.0 um (partitions 54 um wide at x 2.16, 68.16, 134.16, 200.16 um) | DEF of t22 `332a9de` | met |
| Cells, partition / top (limits 42,000 / 32,000 at synthesis) | plan 21,000 / 16,000 | 19,342 / 26,076 at synthesis; 21,932 / 43,292 in the final layouts | c13, t22 | within the limits; the top is 63% over its estimate |
| SLVT share | at most 25% | partition 22.0%, top 8.3% of standard cells | c13, t22 | met |
| Scan chains | at most 500 flops, none crossing a partition | 12 chains of 393 to 394 (partition), 12 of 425 to 426 (top); shift simulation through all 60 chains of the final netlists, seam quiet | c13, t22 | met |
| Escape ring with receive paths | no lock | a ring of two bridges locks (`make ring-sim-lock`, `make model-findings`) | RTL `6cc3690` | open |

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
| `make signoff` | both levels from synthesis to GDS, `signoff run` on each, flat timing, the clock report, outlines, utilization and SLVT share, the tests of those scripts, the shift simulation through every chain of the final netlists and its failing case, the reset simulation, and the floorplan and scan check of both levels with the top's failing cases |
| `make finish-er_channel final-views-er_channel finish-blansko_er` | the layouts alone; the top's include its two ECO stages on the routed database: cells on setup-failing paths and drivers of slow nets to their SLVT twins, then buffers on nets still over the slew limit and a shift-mode hold repair, with the touched nets routed again |
| `make flat-timing clock-report layout-figures` | our own reports on the final layouts, in `build/reports` |
| `make model` | the protocol models (outside CI, about 5 minutes) |
| `make reset-sim` | the four-state reset simulation |
| `make release` | `signoff run --release` on both final layouts |
| `make handoff` | the hand-off views of both levels into `build/handoff` (see *Release 1.1*) |

The flow pins its thread count (8, and 8 for detailed routing), and at that
count its builds repeat: three builds of the flow of `332a9de` gave the same
final databases, DEFs and netlists at both levels, byte for byte (the GDS and
SPEF differ only in their dates). A run at another thread count gives another
layout, which needs its own sign-off. On
this machine (15 cores) the partition takes about 12 minutes to its final
views and the top about 33 minutes more; each sign-off run takes 20 to 30
minutes, `make release` about as long again, and `make handoff` a few
minutes. `.ci/run` passed in a clean clone with an empty HOME in 550 s on
commit `98cb750`; later commits change this README only.

## Release 1.1

Release 1.1 is the design and flow of commit `332a9de`, built as described
under *Status* (runs c12 and t21). Its RTL and design are those of release
1.0 (commit `5e2ef04`, runs c10 and t17); the flow now repeats its builds, and
`make signoff` orders the two sign-off runs. Later commits change documents,
run records and the protocol models only.

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `er_channel` | SIGNOFF PASS, 27 checks (c12) | SIGNOFF PASS, 28 checks (t21's clone) |
| `blansko_er` | SIGNOFF PASS, 29 checks (t21) | SIGNOFF PASS, 30 checks (t21) |

`make handoff` writes, for each level, into `build/handoff/LEVEL/`: the GDS,
the abstract LEF (checked against the committed pin order in
`flow/pins/LEVEL.pins`), the gate-level netlist, the SPEF (one extraction
serves SS, TT and FF), Liberty timing models at SS, TT and FF, each from a
session of its own and without a driving cell, the SDC of full rate, half rate
and shift, and `manifest.txt` with each file's size and SHA-256. None of them is
committed.

The release clone's `make handoff` wrote these files, read from the final
databases that c12 and t21 signed off. Its pin check passed both LEFs (1,819
pins of the top, 324 of the partition) and failed the partition's pin file
with two seam pins swapped, as it should. The LEFs are the same, byte for
byte, as release 1.0's.

| File | `blansko_er` (bytes) | `er_channel` (bytes) |
|---|---|---|
| `LEVEL.gds` | 116,265,702 | 33,600,888 |
| `LEVEL.lef` | 285,895 | 49,964 |
| `LEVEL.v` | 19,521,307 | 5,466,884 |
| `LEVEL.spef` | 79,072,936 | 39,117,325 |
| `LEVEL_SS.lib`, `_TT.lib`, `_FF.lib` | 1,500,134, 1,496,689, 1,495,235 | 273,963, 273,463, 273,185 |
| `LEVEL_full.sdc`, `_half.sdc`, `_shift.sdc` | 712,690, 714,002, 769,940 | 129,096, 129,445, 140,709 |

The kit's SRAM has no layout, so its cells in the top's GDS are empty.

To rebuild the release: clone commit `332a9de` or later, link `build/` to an
empty folder, and run `make -j3 signoff release handoff` with the flow's
thread counts; the databases should come out byte for byte as in c12 and t20.
[doc/integration.rst](doc/integration.rst) is the integration note for the chip
team.

## RTL freeze

The RTL is frozen at commit `6cc3690`: every layout and sign-off run above
was built from the RTL of that commit. From here on an RTL change needs a
reason from a report, a review or a failing test.

Build results go to `build/`, which is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/integration.rst](doc/integration.rst): outline, pins, supply, clocks, budgets and open items for the chip team
- [doc/interface.rst](doc/interface.rst): ports and registers
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/models.rst](doc/models.rst): the protocol models and their findings
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [runs/](runs/README.rst): runs table and run records
- [signoff/pending](signoff/pending): what is not met yet

The reference document is "Pipelining Router Design Improves Parallel System
Performance" (Section II for the bubble algorithm, Section II.A for the input
port without acknowledgement).
