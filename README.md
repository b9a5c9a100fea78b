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

The routed top of release 1.0 (run t17), 256.6 x 179.55 um: the four
partitions under the seam pins with their seam buffer rows above them, the
eight SRAMs upright in the band below, the mesh ports on the south edge and
the pass-through bus west and east.

**Status.** Release 1.0 passes the `signoff` command at both levels, in full
rate, half rate and shift at SS, TT and FF, and with `--release`. Every
numeric target below is met. One item of the function is not: a ring of two
bridges can lock in the escape ring through its receive paths (S1), and the
RTL does not fix it, since the fix found changes the seam protocol and cuts
the one-flit rates across the seam. The top's mutant 105 survives the
command's run and has a proof of its own. Both are listed in
[signoff/pending](signoff/pending).

How the release was built: one clone with an empty `build/` ran `make -j3
signoff` on commit `5578caf` (runs c10 and t16). The partition signed off
there. The top failed one item, the slew of four pins at SS (321 to 358 ps
against 320), so commit `5e2ef04` changed the top's two routed ECO stages,
and the same clone rebuilt the top from those stages and signed it off (t17).
Nothing ahead of those stages changed. A second clone then built commit
`5e2ef04` from an empty `build/` with one `make -j3 signoff` (runs c11 and
t18, 86 minutes): SIGNOFF PASS at both levels (27 and 29 checks) and every
own script passing (flat timing, clock report, outlines, utilization and SLVT
share, the shift simulation through every chain, the reset simulation, the
gate-level rate switch, the floorplan and scan checks, each with its failing
case). Its layout differs in detail from t17's, as every rebuild here does:
setup +18.5 ps and hold +15.6 ps at the top's sign-off, `core_clk` spread
72.6 ps at SS, flat hold +0.6 ps in shift at FF. On that clone `make release`
said SIGNOFF PASS for `er_channel` (28 checks) and, for `blansko_er`, passed
29 checks and failed `record`, because `runs/signoff.csv` held a merge
conflict of ours at that moment (a `git pull` into the clone during the run);
`make handoff` passed there too, with the pin check of `0ea6a22`. The
release's `--release` runs and hand-off are t17's, and the targets table
gives t17's figures. The record is
[runs/t14_t18_release.rst](runs/t14_t18_release.rst).

## Targets and results

Figures come from the runs in [runs/](runs/README.rst), which name their
commits. Sign-off figures are the `signoff` command's; the flat timing and
clock figures come from our own scripts (`make flat-timing clock-report`) on
both levels' netlists and SPEFs. Figures at the top rest on the SRAM's
typical-only model and are estimates. c10 is the partition built on `5578caf`;
t17 is the top of the same clone rebuilt on `5e2ef04`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Full-rate throughput, least channel direction | 999 flits / 1000 cycles | 1000 | bench `workload`, c10 `5578caf` | met |
| Half-rate throughput | 499 flits / 1000 cycles | 500 | bench `half`, c10 `5578caf` | met |
| One-flit packets across the seam, through and entering | about 0.5 and 0.33 flit a cycle (plan) | 750 and 500 per 1000 cycles | bench, c10 `5578caf` | met |
| Rate switch under traffic, shortest pulse at the rate mux and at `tx_clk` | 450 ps, no flit lost | gate level on the routed partition: `tx_clk_mux` 495 ps (SS) and 497 ps (FF), `tx_clk` 497 ps and 494 ps; 3,907 flits checked a corner, none lost or doubled | `make rate-switch-gls`, c10 `5578caf` | met |
| Head latency, seam pins to ejection SRAM write | 9 core cycles | 9 by design; 10 measured to `moP` against a bound of 12 | bench `latency`, c10 `5578caf` | met |
| Partition sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks (28 with `--release`): setup +3.1 ps, hold +3.2 ps at worst; seam outputs at least +29.7 ps of setup (half, FF) and +29.3 ps of hold (shift, FF) in their window; DRC and LVS pass; 0 router violations | c10 `5578caf` | closed |
| Partition IR drop, power | at most 1% a level | 0.38%; 12.7 mW on the workload at TT | c10 `5578caf` | met |
| Partition coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.3% / 97.3%; 100% (30 of 30) and 100% (20 of 20) | c10 `5578caf` | met |
| Top sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with `--release`): setup +15.5 ps (full and half, SS), hold +15.3 ps (full and half, SS, a seam output), +22.7 ps at FF and +30.5 ps in shift; seam outputs in their window; electrical, DRC, LVS, crossings; power 136.0 mW on the workload (estimate) | t17 `5e2ef04` | closed |
| Top IR drop | at most 1% a level | 0.94% (VDD), 0.85% (VSS), at an SRAM clock buffer (estimate) | t17 `5e2ef04` | met |
| Top coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.2% / 98.7%; 100% (30 of 30) and 95% (19 of 20; mutant 105 listed) | t17 `5e2ef04` | met |
| Top routing | no overflow, no violations | 0 overflow at global route (M6 32.3%, M7 3.8%), 0 router violations in routing and in the routed ECO, 397,897 um of wire | t16, t17 | met |
| One routed database for all three modes | no mode-specific database | each level's sign-off times full, half and shift on its one final database | c10, t17 | met |
| Flat timing across the hierarchy | setup and hold 0 ps | setup +18.0 ps (full and half, SS); hold +23.5 ps (full and half, FF), +8.2 ps (shift, FF); TNS 0 everywhere | t17 `5e2ef04` | met |
| `core_clk` over both levels | 600 ps insertion, 100 ps skew; 330 ps to each partition pin, 250 ps inside | insertion 363.5 ps; skew among registers 39.3 ps at SS (324 to 364 ps), 36.4 ps at FF; the four dividers 215 to 220 ps; 177 to 183 ps to the partition pins, 170 to 173 ps inside | t17 `5e2ef04` | met |
| `tx_clkN` from the partition pin, both rates | 420 ps, 80 ps skew; seam flops within 10 ps | 228.5 to 231.1 ps at full rate, 289.8 to 291.1 ps at half rate (SS); skew 25.4 to 26.8 ps and 15.0 ps; seam flops within 4.6 ps; seam data 18.7 to 33.1 ps before the forwarded clock's falling edge | t17 `5e2ef04` | met |
| `rx_clkN` | 350 ps, 80 ps skew | 158.2 to 158.6 ps, skew 20.7 ps (SS) | t17 `5e2ef04` | met |
| Outline, partition | 2:1, 58% at placement; at most 5,832 um2 | die 54.0 x 108.0 um (5,832 um2), core 51.84 x 105.84 um; 58.0% at placement, 64.0% routed | c10 `5578caf` | met |
| Outline, top | at most 46,100 um2 | die 256.6 x 179.55 um (46,074 um2), core 254.45 x 177.39 um; 68.8% with macros | t17 `5e2ef04` | met |
| Channels between partitions | at most 12 um | 12.0 um (partitions 54 um wide at x 2.16, 68.16, 134.16, 200.16 um) | DEF of t17 `5e2ef04` | met |
| Cells, partition / top (limits 42,000 / 32,000 at synthesis) | plan 21,000 / 16,000 | 19,342 / 26,076 at synthesis; 21,932 / 44,005 in the final layouts | c10, t17 | within the limits; the top is 63% over its estimate |
| SLVT share | at most 25% | partition 22.0%, top 8.8% of standard cells | c10, t17 | met |
| Scan chains | at most 500 flops, none crossing a partition | 12 chains of 393 to 394 (partition), 12 of 425 to 426 (top); shift simulation through all 60 chains of the final netlists, seam quiet | c10, t17 | met |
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
| `make handoff` | the hand-off views of both levels into `build/handoff` (see *Release 1.0*) |

The flow pins its thread count (8, and 8 for detailed routing). Its results
still do not repeat exactly here: three builds of the same partition inputs
signed off at +3.1, +4.8 and +6.3 ps of setup (c08 to c10), so a rebuild gives
another layout, which needs its own sign-off. On this machine (15 cores) a
clean `make -j3 signoff` took 81 minutes to the top's sign-off (c10, t16),
the top's rebuild from its ECO stages and sign-off 39 minutes (t17), and
`make release handoff` about 35 minutes more. `.ci/run` passed in a clean clone
with an empty HOME in 613 s on commit `5578caf`; later commits change the
top's ECO stages, the hand-off pin check, a report script and documents, none
of which CI runs.

## Release 1.0

Release 1.0 is the design and flow of commit `5e2ef04`, built as described
under *Status* (runs c10 and t17), with the hand-off pin check of `0ea6a22`.
Later commits change documents, run records and report scripts only.

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `er_channel` | SIGNOFF PASS, 27 checks (c10) | SIGNOFF PASS, 28 checks |
| `blansko_er` | SIGNOFF PASS, 29 checks (t17) | SIGNOFF PASS, 30 checks |

`make handoff` writes, for each level, into `build/handoff/LEVEL/`: the GDS,
the abstract LEF (checked against the committed pin order in
`flow/pins/LEVEL.pins`), the gate-level netlist, the SPEF (one extraction
serves SS, TT and FF), Liberty timing models at SS, TT and FF, each from a
session of its own and without a driving cell, the SDC of full rate, half rate
and shift, and `manifest.txt` with each file's size and SHA-256. None of them is
committed.

The release run's `make handoff` wrote these files, and its pin check passed
both LEFs (1,819 pins of the top, 324 of the partition) and failed the
partition's pin file with two seam pins swapped, as it should:

| File | `blansko_er` (bytes) | `er_channel` (bytes) |
|---|---|---|
| `LEVEL.gds` | 117,037,716 | 33,606,334 |
| `LEVEL.lef` | 285,895 | 49,964 |
| `LEVEL.v` | 19,498,696 | 5,466,884 |
| `LEVEL.spef` | 80,758,282 | 39,134,423 |
| `LEVEL_SS.lib`, `_TT.lib`, `_FF.lib` | 1,499,562, 1,496,381, 1,494,974 | 273,962, 273,458, 273,177 |
| `LEVEL_full.sdc`, `_half.sdc`, `_shift.sdc` | 717,410, 718,722, 769,940 | 124,272, 124,621, 140,709 |

The kit's SRAM has no layout, so its cells in the top's GDS are empty.

To rebuild the release: clone commit `5e2ef04` or later,
link `build/` to an empty folder, and run `make -j3 signoff release handoff`;
the layouts will differ in detail, as above, and need their own sign-off.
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
