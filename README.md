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

The routed top of run t32, 256.6 x 179.55 um: the four partitions under the
seam pins with their seam buffer rows above them, the eight SRAMs upright in
the band below, the mesh ports on the south edge and the pass-through bus
west and east.

**Status.** Both levels are signed off on the current RTL and constraints.
The layouts were built from an empty `build/` on commit `746568b`, each
later commit rerunning the stages whose inputs changed, up to `bf183fc`
([runs/c22_t31_t32_uncertainty.rst](runs/c22_t31_t32_uncertainty.rst)):

- One `make -k -j3 signoff` on `03fa1f0`, with the layouts of `bf183fc`
  up to date, exited 0 in 2,615 s: SIGNOFF PASS for the partition (c22, 27
  checks) and the top (t32, 29 checks), and every script of our own that it
  ran passed. Flat timing, the clock report and the layout figures were up
  to date from `make -k -j2` on `bf183fc`, on the same databases, where they
  passed.
- `er_channel` (run c22) has the sign-off figures of c21; commits after
  `746568b` reran its hold ECO, which wrote the same database each time.
- `blansko_er` (run t32) also gave SIGNOFF PASS in a `signoff run` of its
  own on `bf183fc`, with the same figures.
- The top's shift constraints give the registers behind the partitions'
  `rxf_*` outputs scan_clk's 3% setup uncertainty beside their 28 ps of
  hold uncertainty; before `746568b` those pins had none for setup in
  shift. `make sdc-uncertainty` checks that every clock, pin and clock
  pair with uncertainty has it for both checks, in every mode of both
  SDCs.
- The top's hold ECO keeps its new cells 4 sites from their neighbours
  while they are legalized. Without that, t31's ECO route kept 124
  violations beside clustered new cells under the `rxf_*` pins and the
  stage failed.
- The RTL is that of `746c87d`, with the mends of the seam and the queues
  (design review S6 to S8). The top's mutant 29 is caught by the bench's
  `starve` test, and `make bench-starve-bad` shows that test failing on its
  shape.

What stays open is in [signoff/pending](signoff/pending): the top's mutant 101, which our own proof shows changes no output. `make release` and `make handoff` were not run on these layouts. One target
of the requirements is missed: one-flit streams across the seam run at 166
flits per 1000 cycles against one flit per cycle, since the stop rule allows two
heads in any 11 transmit cycles (750 and 500 before the place rule).

## Targets and results

Figures come from the runs in [runs/](runs/README.rst), which name their
commits. Sign-off figures are the `signoff` command's; the flat timing and
clock figures come from our own scripts (`make flat-timing clock-report`) on
both levels' netlists and SPEFs. Figures at the top rest on the SRAM's
typical-only model and are estimates. c22 and t32 are the layouts named
under *Status*; the bench figures come from c22's sign-off in
`make -k -j3 signoff` on `7656f51`, on the RTL of `746c87d` (the run on
`03fa1f0` gave the same), and the flat timing, clock and layout figures
from `make -k -j2` on `bf183fc`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Full-rate throughput, least channel direction | 999 flits / 1000 cycles | 1000 | bench `workload`, c22 `7656f51` | met |
| Half-rate throughput | 499 flits / 1000 cycles | 500 | bench `half`, c22 `7656f51` | met |
| One-flit packets across the seam, through and entering | one flit per cycle per channel and direction at full rate | 166 and 166 per 1000 cycles | bench, c22 `7656f51` | missed: the stop rule allows two heads in any 11 transmit cycles (750 and 500 before the place rule) |
| Escape ring, no lock | no lock | rings of two bridges drain in every run (`make ring-sim ring-sim-drift`); one top looped on itself drains through a mesh path that keeps places and across 80 rate switches (`make ring-loop-mesh ring-loop-switch`); the earlier rules lock (`make ring-sim-lock`, and the loop's broken variants) | `4bf8b88` | met in simulation and the models; a mesh path counted in flits still locks, which the interface rules out |
| No flit after a core reset until the pads | none | none in 10 resets at random phases after idle seams at both rates, and 2 during a packet at half rate | bench `reset_core`, c22 `7656f51` | met |
| Rate switch under traffic, shortest pulse at the rate mux and at `tx_clk` | 450 ps, no flit lost | gate level on the routed partition: `tx_clk_mux` 494 ps (SS) and 497 ps (FF), `tx_clk` 492 and 495 ps; 3,024 flits checked at each corner, none lost or doubled | `make rate-switch-gls`, c22 `bf183fc` | met |
| Head latency, seam pins to ejection SRAM write | 9 core cycles | 9 by design; 10 measured to `moP` against a bound of 12 | bench `latency`, c22 `7656f51` | met |
| Partition sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks: setup +3.9 ps (SS, `rxf_reset` output), hold +20.0 ps (FF, shift), +41.7 ps on the `so_data` window's hold side (SS); DRC and LVS pass; 0 router violations | c22 `7656f51` | closed |
| Partition IR drop, power | at most 1% a level | 0.31% (VDD), 0.35% (VSS); 12.73 mW on the workload at TT, 0.036 mW of it leakage | c22 `7656f51` | met |
| Partition coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% / 98.3%; 100% (30 of 30) and 100% (20 of 20) | c22 `7656f51` | met |
| Top sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +16.1 ps at SS (full and half), +13.9 ps on the seam outputs at FF (half); hold +23.1 ps (FF, full, `scan_out[29]`), +28.6 ps (FF, shift), +25.3 ps on the `so_data` window's hold side (SS); electrical, DRC, LVS, crossings, IR (0.62% VDD, 0.62% VSS, estimate) pass; 136.7 mW on the workload at TT (estimate); coverage 99.5% / 99.1%, mutants 30 of 30 and 19 of 20 | t32 `bf183fc` | closed |
| Top routing | no overflow, no violations | 0 router violations in routing and in the routed hold ECO (139 hold and 5 slew buffers, 285 nets routed again, new cells 4 sites from their neighbours); global route setup +20.0 ps, hold +17.4 ps after one repair round | t32 `bf183fc` | met |
| Flat timing across the hierarchy | setup and hold 0 ps | setup +13.8 ps (SS, full), +18.7 ps (SS, half); hold +24.9 ps (FF, full and half), +7.3 ps in shift at FF | t32 `bf183fc` | met |
| `core_clk` over both levels | 600 ps insertion, 100 ps skew; 330 ps to each partition pin, 250 ps inside | insertion 383.1 ps; skew among registers 58.6 ps at SS (44.7 at FF); 178.3 to 188.8 ps to the partition pins, 167.6 to 170.5 ps inside | t32 `bf183fc` | met |
| `tx_clkN` from the partition pin, both rates | 420 ps, 80 ps skew; seam flops within 10 ps | 228.2 to 231.0 ps at full rate (SS); skew 28.8 to 30.1 ps; seam flops within 5.2 ps | t32 `bf183fc` | met |
| `rx_clkN` | 350 ps, 80 ps skew | 156.0 to 156.3 ps, skew 18.3 ps (SS) | t32 `bf183fc` | met |
| Outline, partition | 2:1, 58% at placement; at most 5,832 um2 | die 54.0 x 108.0 um (5,832 um2), 58.8% at placement, 65.1% final | c22 `7656f51` | met |
| Outline, top | at most 46,100 um2 | die 256.6 x 179.55 um (46,074 um2) | t32 `bf183fc` | met |
| Cells, partition / top (limits 42,000 / 32,000 at synthesis) | plan 21,000 / 16,000 | partition 19,718 at synthesis; 22,490 (c22) / 46,301 (t32) in the final layouts | c22, t32 | within the partition's limit |
| SLVT share | at most 25% of cells | partition 4.5% (1,017 of 22,490), top 8.6% (4,002 of 46,301) | c22, t32 `bf183fc` | met |

The figures of release 1.1 (c13 and t22, the design before the place rule) and
of c18 and t27 are in the runs table.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout, GNU make, and, for `make model`, rumur and gcc. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`. Nothing outside this repository and
those tools is read.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | bench, coverage and mutants on the RTL for both levels, the proof of the top's surviving mutant, the early constraint check of each level, the partition through global placement with its gate on unconstrained endpoints, unmatched names, macros and supplies, the check that each of its SDC's clocks and pins with clock uncertainty has it for both setup and hold in every mode, and that check's failing case, the floorplan and scan target check and its failing case, the reset simulation and its failing case, and the ring simulations |
| `make signoff` | both levels from synthesis to GDS, `signoff run` on each, flat timing, the clock report, outlines, utilization and SLVT share, the tests of those scripts, the shift simulation through every chain of the final netlists and its failing case, the reset simulation, the floorplan and scan check of both levels with the top's failing cases, and the clock uncertainty check of both SDCs in every mode on the final layouts (flat timing makes it too) with the top's failing case |
| `make finish-er_channel final-views-er_channel finish-blansko_er` | the layouts alone; both levels include the two ECO stages on the routed database: cells on setup-failing paths and drivers of slow nets to their SLVT twins, then buffers on nets still over the slew limit and a shift-mode hold repair, with the touched nets routed again; the top then takes a second round of SLVT swaps for setup, with its hold buffers kept |
| `make flat-timing clock-report layout-figures` | our own reports on the final layouts, in `build/reports` |
| `make model` | the protocol models (outside CI, about 12 minutes); `make model-findings` rebuilds their counterexamples |
| `make ring-sim ring-sim-drift ring-sim-lock ring-sim-bad` | rings of two bridges in Icarus: the runs that must drain, the drift runs, the earlier rule's locks and the broken variants that must be caught |
| `make ring-loop-mesh ring-loop-switch` | one top with channels 0 and 1 joined into a loop in Icarus: through a mesh path that keeps places, and with one channel switched between the rates; each with a broken variant that must fail (`ring-loop-extra` and `ring-loop-fifo` add runs outside CI) |
| `make reset-sim` | the four-state reset simulation |
| `make release` | `signoff run --release` on both final layouts |
| `make handoff` | the hand-off views of both levels into `build/handoff` (see *Release 1.1*) |

The flow pins its thread count (8, and 8 for detailed routing), and at that
count its builds repeat: three builds of the flow of `332a9de` gave the same
final databases, DEFs and netlists at both levels, byte for byte (the GDS and
SPEF differ only in their dates). A run at another thread count gives another
layout, which needs its own sign-off. The top of t31, built from an empty
`build/` on another machine of this kind, routed to other figures than t29 on
the same global route figures; that cause was not traced (see the run
record). On this machine (15 cores) the partition took about 30 minutes from
an empty `build/` to its final views, and the top about 48 minutes from its
clock step to its final database (t32: clock step 7, routing 30, the three
ECO stages 10 and the finish 1). The partition's sign-off run takes about 45
minutes and the top's 28 (t32) to 65, after it, so `make -j3 signoff` on
laid-out databases takes up to two hours. `.ci/run` passed in a clean clone
with an empty HOME on `bf183fc` in 846 s, beside the top's sign-off run; it
includes `make bench-starve-bad` and the partition's clock uncertainty
check.

## Release 1.1

Release 1.1 is the last release. It has the escape ring's lock. The current
commit is signed off (see *Status*) but is not a release. Release 1.1 is the design and flow of
commit `332a9de`, built as described
under *Status* (runs c12 and t21). Its RTL and design are those of release
1.0 (commit `5e2ef04`, runs c10 and t17); the flow now repeats its builds, and
`make signoff` orders the two sign-off runs. Later commits change the RTL, the
constraints and the flow, and none of them is a release.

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

The RTL was frozen at commit `6cc3690`, and releases 1.0 and 1.1 were built
from it. The place rule changed it after the freeze, for the ring's lock that
`make ring-sim-lock` shows and the protocol models find (review item S1), in
commits `76dc949` to `2f97f33`. Runs c14 to c18 and t23 to t27 are built from that RTL.
The mends of the seam and the queues (review items S6 to S8) changed it again in
commit `746c87d`, and runs c19 to c22 and t28 to t32 are built from that RTL.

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
