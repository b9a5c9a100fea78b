Runs
====

One row per run that decided something. Timing is setup at SS in the mode
named, from the flow's own report at the stage reached (ideal clocks before
the clock tree, with the SDC's uncertainty and 5% OCV). Hold, overflow and DRC
are given once the stage that measures them has run. Area is the placed
standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS full / half / shift (ps)
     - TNS full / half (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - er_channel
     - working tree on ``16121ac``
     - placement
     - -16.7 / -46.7 / -629
     - -137 / -2,177
     - not run
     - not run
     - not run
     - 3,174 (after scan swap)
     - :doc:`r01_first_placement`
   * - r01
     - blansko_er
     - working tree on ``16121ac``
     - placement
     - +15.7 / +15.7 / +4,227
     - 0 / 0
     - not run
     - not run
     - not run
     - 3,786 plus 4 partitions and 8 SRAMs
     - :doc:`r01_first_placement`
   * - r02
     - er_channel
     - ``6cc3690``
     - placement
     - -18.2 / -48.2 / +4,324
     - -139 / -2,179
     - not run
     - not run
     - not run
     - 3,174
     - :doc:`r02_second_placement`
   * - r02
     - blansko_er
     - ``6cc3690``
     - placement
     - +18.5 / +18.5 / +4,227
     - 0 / 0
     - not run
     - not run
     - not run
     - 3,786 plus 4 partitions and 8 SRAMs
     - :doc:`r02_second_placement`
   * - r03
     - blansko_er
     - ``c233d18``
     - placement
     - -23.6 / -53.6 / +4,220
     - -2,944 / -11,104
     - not run
     - not run
     - not run
     - 3,786 plus 4 partitions and 8 SRAMs
     - :doc:`r03_top_with_seam_arcs`
   * - r04
     - er_channel
     - ``ad8ab42``
     - placement with stitched chains
     - -19.5 / -49.5 / +4,319
     - -264 / -2,304
     - not run
     - not run
     - not run
     - 3,174
     - :doc:`r04_stitched_placement`
   * - g01
     - blansko_er
     - ``6cc3690``
     - global route of the r02 placement
     - -161.5 / not run / not run
     - -24,760 / not run
     - not run
     - 261 edges (M4 129, M6 104, M2 28)
     - not run
     - 3,786 plus blocks
     - :doc:`g01_top_global_route`
   * - c01
     - er_channel
     - working tree on ``ad8ab42``
     - routed, before stitching
     - +7.9 / +7.9 / +4,295 (routed, SS)
     - 0 / 0
     - +20.7 SS, +13.3 FF (full); +0.6 SS (shift)
     - 0
     - 0 router violations
     - not measured
     - :doc:`c01_partition_route`
   * - c02
     - er_channel
     - ``b96f8ac``
     - routed with stitched chains; whole sign-off run
     - setup +18.7 ps at sign-off, all modes and corners
     - 0
     - -126.8 ps (half, SS)
     - 0
     - 0 router violations; DRC PASS
     - utilization 59.7%
     - :doc:`c02_partition_routed_stitched`
   * - g02
     - blansko_er
     - ``9848335`` (scratch copy, c02 views)
     - global route with a 69 um band
     - -22.5 / not run / not run
     - -101 / not run
     - not run
     - 6 edges (M4 2, M6 4)
     - not run
     - 3,786 plus blocks
     - :doc:`g02_top_taller_band`
   * - c03
     - er_channel
     - ``9848335``
     - port buffers, ``scan_en`` tree; whole sign-off run
     - +20.7 ps at sign-off, every mode
     - 0
     - -136.7 ps (half, SS)
     - 0
     - 0 router violations; DRC PASS
     - not recorded
     - :doc:`c03_c04_partition_signoff`
   * - c04
     - er_channel
     - ``0b47f76``
     - the flow's clock gates pass a held enable; whole sign-off run
     - +9.5 / +9.5 / +4,224 ps at sign-off (SS)
     - 0
     - +11.3 ps (shift, FF), every mode and corner met
     - 0
     - 0 router violations; DRC PASS
     - 3,467 (utilization 63.8%)
     - :doc:`c03_c04_partition_signoff`
   * - c05
     - er_channel
     - ``b629e4c``
     - sign-off run, ``SIGNOFF PASS``
     - +24.2 ps at sign-off, worst of every mode and corner
     - 0
     - +5.1 ps (shift, FF)
     - 0
     - 0 router violations; DRC PASS
     - 3,470 (utilization 63.9%)
     - :doc:`c05_partition_signed_off`
   * - t02
     - blansko_er
     - ``0b47f76``
     - routed top; sign-off run stopped after timing
     - -43.6 ps at sign-off (full, SS)
     - 203 endpoints
     - +10.3 ps (full, FF)
     - 0
     - 0 router violations
     - not recorded
     - :doc:`t02_top_routed`
   * - t03
     - blansko_er
     - ``adf64f2``, sign-off on ``1dee589``
     - routed top on the c05 partition; whole sign-off run, ``SIGNOFF FAIL`` (23 pass)
     - -5.6 / -35.6 / +4,005 ps at sign-off (SS), scan ports only
     - 1 / 15 endpoints
     - -17.9 ps (full, FF), scan_out only
     - 0
     - 0 router violations; DRC PASS
     - 4,733 plus blocks (68.1% with macros)
     - :doc:`t03_top_routed_signoff`
   * - t04
     - blansko_er
     - ``ce72e5e``
     - supply pins over the M7 straps, a top wire on each seam net, port buffers; whole sign-off run, ``SIGNOFF FAIL`` (24 pass), first record
     - -9.6 / -38.6 / +4,003 ps at sign-off (SS)
     - 26 / 33 endpoints
     - +0.8 ps (full, FF), every hold check met
     - 0
     - 0 router violations; DRC PASS
     - 40,395 placed cells (68.8% with macros)
     - :doc:`t04_top_grid_seam_wire`
   * - t05
     - blansko_er
     - ``9b8a408``, sign-off on ``f5faedc``
     - M7 straps every 5.4 um, one clock buffer a SRAM, setup repair after hold; sign-off stopped after LVS
     - -11.9 / -11.9 ps at sign-off (full, half, SS)
     - 25 endpoints
     - met
     - 0
     - 0 router violations; LVS PASS
     - 40,395 placed cells
     - :doc:`t05_t07_top_eco`
   * - t06
     - blansko_er
     - t05's routing, ECO on ``cbfd4eb``
     - 246 cells to SLVT; sign-off stopped after LVS
     - met in every mode and corner
     - 0
     - met
     - 0
     - LVS FAIL: 10 M2 patches missing from the GDS
     - as t05
     - :doc:`t05_t07_top_eco`
   * - t07
     - blansko_er
     - t05's routing, ECO on ``c4b10d9``
     - the same ECO in two sessions; whole sign-off run, ``SIGNOFF OPEN`` (28 pass, port buffers at the seam open)
     - +14.2 / +14.2 / +4,009 ps at sign-off (SS)
     - 0
     - +18.8 ps (FF), every mode
     - 0
     - 0 router violations; DRC and LVS PASS
     - 41,062 standard cells (68.9% with macros)
     - :doc:`t05_t07_top_eco`
   * - t08
     - blansko_er
     - ``ccd9013``
     - seam buffer rows, the partitions' own clock drivers; stopped before detailed routing
     - -53.5 ps at global route (full, SS)
     - 2 endpoints (pass-through registers)
     - not run
     - 0
     - not run
     - not recorded
     - :doc:`t08_t10_seam_buffers`
   * - t09
     - blansko_er
     - ``7b91991``
     - pass-through registers moved to their ports after global placement; stopped at global routing
     - not run
     - not run
     - not run
     - 2,382 edges
     - not run
     - not recorded
     - :doc:`t08_t10_seam_buffers`
   * - t10
     - blansko_er
     - ``88cbb56``, routing on ``7ebeb05``
     - pass-through registers fixed by their ports during placement; routed and ECO; the machine stopped before sign-off
     - -44.0 ps routed, +16.0 ps after 294 SLVT swaps (flow's reading, full, SS and FF)
     - 0 after the ECO
     - +12.8 ps (flow's reading)
     - 3 one-track edges at global route, cleared by the router
     - 0 router violations
     - 49,811 cells (SLVT 7.2%)
     - :doc:`t08_t10_seam_buffers`
   * - c06a
     - er_channel
     - a working copy that was not kept (RTL unchanged; the same flow changes landed in ``a992142``)
     - output port buffers, views with slew budgets, 50 ps more shift hold at the seam inputs; whole sign-off run
     - +1.9 ps at sign-off (SS, seam capture)
     - 0
     - +1.4 ps (shift, FF)
     - 0
     - 0 router violations; DRC and LVS PASS; SIGNOFF FAIL on ``record`` only
     - not recorded
     - :doc:`t08_t10_seam_buffers`
   * - c07
     - er_channel
     - ``30accd6``, signed off again on ``0712d62``
     - routed and signed off, clone with an empty ``build/``
     - +3.5 ps at sign-off (SS, ``rxf_pop`` port)
     - 0
     - +2.5 ps (shift, FF)
     - 0
     - 0 router violations (767 s); SIGNOFF PASS, 27 checks; 28 with ``--release``
     - not recorded
     - :doc:`c07_t11_t12_closing`
   * - t11
     - blansko_er
     - ``30accd6``
     - routed, ECO and sign-off
     - -25.9 ps routed, +18.9 ps after 293 SLVT swaps (flow's reading)
     - -220 routed
     - +7.8 ps at the clock trees
     - 0
     - 0 router violations (1,702 s); SIGNOFF FAIL on crossings and electrical
     - 28,511 cells at placement (66.0%)
     - :doc:`c07_t11_t12_closing`
   * - t12
     - blansko_er
     - ``fb96c94``, same clone from the clock trees
     - routed, ECO and sign-off
     - met at sign-off
     - 0
     - -11.7 ps (``scan_out[11]``, shift, FF)
     - 0
     - 0 router violations (2,019 s); SIGNOFF FAIL on slack
     - not recorded
     - :doc:`c07_t11_t12_closing`
   * - t13
     - blansko_er
     - ``0712d62``, same clone from t12's route
     - hold ECO in shift on the routed database, sign-off
     - +16.8 ps at sign-off
     - 0
     - +15.6 ps at sign-off
     - 0
     - 159 cells added, 317 nets routed again, 0 router violations (689 s); SIGNOFF PASS, 29 checks; 30 with ``--release``
     - not recorded
     - :doc:`c07_t11_t12_closing`
   * - c08
     - er_channel
     - ``cc48cb1``, clone with an empty ``build/``
     - routed and signed off
     - +4.8 ps at sign-off
     - 0
     - +2.7 ps at sign-off
     - 0
     - SIGNOFF PASS, 27 checks
     - not recorded
     - :doc:`t14_t18_release`
   * - t14
     - blansko_er
     - ``cc48cb1``, same clone
     - routed; stopped in the shift hold ECO
     - -12.1 ps at global route
     - -12.1 at global route
     - +8.3 ps at the clock trees
     - 0
     - 0 router violations (880 s); the hold ECO stopped on DRT-1231, and with the fixed lookup ended with 28 violations
     - not recorded
     - :doc:`t14_t18_release`
   * - t15
     - blansko_er
     - ``d4b2a72``, clone with an empty ``build/``
     - three register-tree delay buffers; routed, ECOs, reports, sign-off
     - +4.4 ps at the clock trees, +12.1 ps at global route, +15.5 ps after the SLVT ECO (flow's reading)
     - 0
     - +7.9 ps at the clock trees
     - 0
     - 0 router violations (902 s, hold ECO 288 s); sign-off passed 27 checks with slack, DRC and LVS, and failed crossings (chain end renamed), levels and record (the partition's run folder had been emptied by a stopped second run, so its power was missing)
     - not recorded
     - :doc:`t14_t18_release`
   * - c10
     - er_channel
     - ``5578caf``, clone with an empty ``build/``
     - routed and signed off; the release's partition
     - +3.1 ps at sign-off (``rxf_pop`` port, SS)
     - 0
     - +3.2 ps (shift, FF)
     - 0
     - 0 router violations; SIGNOFF PASS, 27 checks; 28 with ``--release``
     - 3,476 (21,932 cells)
     - :doc:`t14_t18_release`
   * - t16
     - blansko_er
     - ``5578caf``, same clone
     - routed, ECOs, sign-off
     - -14.6 ps at global route, -30.3 ps routed, +15.5 ps after 413 SLVT swaps (flow's reading)
     - -594 routed
     - +8.1 ps at the clock trees
     - 0
     - 0 router violations (923 s, hold ECO 260 s); SIGNOFF FAIL on electrical (slew of 4 pins at 321 to 358 ps)
     - not recorded
     - :doc:`t14_t18_release`
   * - t17
     - blansko_er
     - ``5e2ef04``, same clone from the top's ECO stages
     - ECOs with the slew fixes, sign-off, release, hand-off; release 1.0
     - +15.5 ps at sign-off
     - 0
     - +15.3 ps at sign-off
     - 0
     - 6 slew and 27 hold buffers, 0 router violations (282 s); SIGNOFF PASS, 29 checks; 30 with ``--release``
     - 44,005 cells (SLVT 8.8%)
     - :doc:`t14_t18_release`
   * - c11
     - er_channel
     - ``5e2ef04``, clone with an empty ``build/``
     - routed and signed off
     - +4.0 ps at sign-off
     - 0
     - +2.3 ps (shift, FF)
     - 0
     - 0 router violations; SIGNOFF PASS, 27 checks
     - 21,932 cells
     - :doc:`t14_t18_release`
   * - t18
     - blansko_er
     - ``5e2ef04``, same clone
     - routed, ECOs, sign-off; ``make signoff`` exit 0
     - +17.0 ps at sign-off
     - 0
     - +15.6 ps at sign-off
     - 0
     - 0 router violations; SIGNOFF PASS, 29 checks
     - 44,016 cells (SLVT 8.4%)
     - :doc:`t14_t18_release`
   * - t19
     - blansko_er
     - ``be9dc9f``, t18's clone and build
     - ``make release-blansko_er``
     - +17.0 ps at sign-off
     - 0
     - +15.6 ps at sign-off
     - 0
     - SIGNOFF PASS, 30 checks, ``record`` included
     - 44,016 cells
     - :doc:`t19_t22_repeatable_build`
   * - c12
     - er_channel
     - ``8863c47``, then ``99449f6`` from the clock tree; clone with an empty ``build/``
     - routed and signed off
     - +6.7 ps at sign-off
     - 0
     - +2.0 ps (shift, FF)
     - 0
     - 0 router violations; SIGNOFF PASS, 27 checks (28 with ``--release``)
     - 21,932 cells (SLVT 22.0%)
     - :doc:`t19_t22_repeatable_build`
   * - t20
     - blansko_er
     - ``99449f6``, same clone
     - routed, ECOs, sign-off
     - +12.1 ps at sign-off
     - 0
     - +15.5 ps at sign-off
     - 0
     - 0 router violations; 28 checks passed, ``levels`` failed (the partition's run started beside it)
     - 43,292 cells (SLVT 8.3%)
     - :doc:`t19_t22_repeatable_build`
   * - t21
     - blansko_er
     - ``332a9de``, t20's build
     - sign-off again, release, hand-off
     - +12.1 ps at sign-off
     - 0
     - +15.5 ps at sign-off
     - 0
     - SIGNOFF PASS, 29 checks (30 with ``--release``); hand-off passed
     - 43,292 cells (SLVT 8.3%)
     - :doc:`t19_t22_repeatable_build`
   * - c13, t22
     - both
     - ``332a9de``, a second clone with an empty ``build/``
     - ``make -j3 signoff``, exit 0, 79 minutes
     - +6.7 and +12.1 ps at sign-off
     - 0
     - +2.0 and +15.5 ps at sign-off
     - 0
     - SIGNOFF PASS, 27 and 29 checks; databases, DEFs and netlists the same as c12's and t20's
     - 21,932 and 43,292 cells
     - :doc:`t19_t22_repeatable_build`
   * - c14
     - er_channel
     - ``2f97f33``, a clone with an empty ``build/``; signed off again on ``34a11ee``
     - sign-off
     - +7.4 / +7.4 / +4153 at sign-off
     - 0 / 0
     - +11.1 ps (shift, FF)
     - 0
     - SIGNOFF PASS, 27 checks
     - 22,265 cells
     - :doc:`c14_t23_place_rule`
   * - t23
     - blansko_er
     - ``34a11ee``, the clone of c14
     - sign-off
     - -54.0 / -54.0 / met at sign-off; -158.3 at global route after repair
     - -3,978 at the routed ECO
     - +12.3 ps flat (FF)
     - 2 (M4)
     - SIGNOFF FAIL on ``slack``; the other checks pass
     - 44,331 cells
     - :doc:`c14_t23_place_rule`
   * - c15
     - er_channel
     - ``aa9dbe8``, a clone with an empty ``build/``
     - sign-off
     - +2.8 / +2.8 / +4157 at sign-off
     - 0 / 0
     - +4.0 ps (shift, FF)
     - 0
     - SIGNOFF FAIL on ``electrical`` (one net at 357 ps of slew) and ``crossings`` (chain 11's end)
     - not counted
     - :doc:`c15_t27_receive_budget`
   * - t24
     - blansko_er
     - ``aa9dbe8``, the clone of c15
     - routed ECO, no sign-off
     - -59.1 at global route after repair (+17.2 after one more round, tried on its database); -60.2 routed, -9.8 after the SLVT ECO
     - -245 at global route
     - +19.8 ps (routed, flow)
     - 0
     - not run
     - not counted
     - :doc:`c15_t27_receive_budget`
   * - c16
     - er_channel
     - ``2dc90ab``, a clone with an empty ``build/``
     - sign-off
     - +2.8 / +2.8 / +4156 at sign-off
     - 0 / 0
     - +22.9 ps (shift, FF)
     - 0
     - SIGNOFF PASS, 27 checks
     - not counted
     - :doc:`c15_t27_receive_budget`
   * - t25
     - blansko_er
     - ``2dc90ab``, the clone of c16
     - sign-off
     - +15.2 / +15.2 / met at sign-off
     - 0 / 0
     - +14.7 ps (SS)
     - 0
     - SIGNOFF FAIL on the pending row ``blansko_er:slack`` alone; every slack item passes
     - not counted
     - :doc:`c15_t27_receive_budget`
   * - c17
     - er_channel
     - ``6340048``, a clone with an empty ``build/``
     - sign-off
     - +2.8 / +2.8 / +4156 at sign-off
     - 0 / 0
     - +22.9 ps (shift, FF)
     - 0
     - SIGNOFF PASS, 27 checks
     - not counted
     - :doc:`c15_t27_receive_budget`
   * - t26
     - blansko_er
     - ``6340048``, the clone of c17
     - sign-off
     - +14.3 / +14.3 / met at sign-off
     - 0 / 0
     - +14.7 ps (SS)
     - 0
     - SIGNOFF FAIL on ``ir`` (VSS 1.0336%) and on the pending row
     - not counted
     - :doc:`c15_t27_receive_budget`
   * - c18
     - er_channel
     - ``96a1ffe``, a clone with an empty ``build/``
     - sign-off
     - +2.8 / +2.8 / +4156 at sign-off
     - 0 / 0
     - +22.9 ps (shift, FF)
     - 0
     - SIGNOFF PASS, 27 checks; 28 with ``--release``
     - 22,327 cells
     - :doc:`c15_t27_receive_budget`
   * - t27
     - blansko_er
     - ``96a1ffe``, the clone of c18
     - sign-off
     - +20.0 / +20.0 / met at sign-off; +20.6 at global route
     - 0 / 0
     - +14.7 ps (SS); flat -1.6 ps (shift, FF)
     - 0
     - SIGNOFF PASS, 29 checks; 30 with ``--release``
     - 43,767 cells
     - :doc:`c15_t27_receive_budget`
   * - c19
     - er_channel
     - ``78b0c04``, a clone whose ``build/`` started empty at ``746c87d``
     - sign-off (stopped)
     - -25.5 / -25.5 / met at sign-off; +3.2 routed
     - -437 / -437
     - +6.8 ps before the shift ECO
     - 0
     - slack and crossings fail
     - 22,476 cells
     - :doc:`c19_t28_rtl_mend`
   * - c20
     - er_channel
     - ``94e5155``, the clone of c19; sign-off configuration of ``4bf8b88``
     - sign-off
     - +3.8 / +3.8 / +4222 at sign-off
     - 0 / 0
     - +3.1 ps (SS, seam output window)
     - 0
     - SIGNOFF PASS, 27 checks
     - 22,475 cells
     - :doc:`c19_t28_rtl_mend`
   * - t28
     - blansko_er
     - ``94e5155``, the clone of c19
     - sign-off
     - +16.7 after the ECO; +20.2 at global route
     - 0 / 0
     - -14.2 ps (SS, seam output window); flat -1.2 ps (shift, FF)
     - 0
     - SIGNOFF FAIL (slack), 28 checks passed
     - 45,366 cells
     - :doc:`c19_t28_rtl_mend`
   * - c21
     - er_channel
     - ``3b870da`` for the layout, ``1c8ed46`` for the sign-off (same partition flow)
     - sign-off
     - +3.9 / +3.9 / +4191 at sign-off
     - 0 / 0
     - +20.0 ps (FF, shift); +41.7 ps on the seam output window (SS)
     - 0
     - SIGNOFF PASS, 27 checks
     - 22,490 cells, 4.5% SLVT
     - :doc:`c21_t29_forward_clock`
   * - t29
     - blansko_er
     - ``fe3d643``, ``1c8ed46``, ``269a962``
     - routed hold ECO, not finished
     - +20.4 at global route; -26.8 routed, +15.5 after the SLVT ECO
     - 0 / 0
     - shift: 791 endpoints under 30 ps after routing
     - 0
     - 0 router violations in routing; 2,671 in the hold ECO's detailed route, which was stopped (the run stopped first at the tree's shift hold repair on ``fe3d643``)
     - 989 hold buffers in the ECO
     - :doc:`c21_t29_forward_clock`
   * - t29
     - blansko_er
     - ``554c0fe`` (tree of ``1491c6f``)
     - sign-off
     - -19.8 / -19.8 / +3935 at sign-off (``mo2_ready`` into ``u_eq2``)
     - -301 / -301
     - +14.1 ps (FF, shift); +25.3 ps on the seam output window (SS)
     - 0
     - SIGNOFF OPEN, 28 checks passed, ``slack`` open; 0 router violations
     - 139 hold buffers in the ECO, 3,826 SLVT cells
     - :doc:`t29_t30_top_signoff`
   * - t30
     - blansko_er
     - ``1d95593`` for the layout, ``fa7811f`` for the sign-off
     - sign-off
     - +16.0 / +16.0 / +3935 at sign-off
     - 0 / 0
     - +14.1 ps (FF, shift); +25.3 ps on the seam output window (SS)
     - 0
     - SIGNOFF PASS, 29 checks; 0 router violations
     - 46,301 cells, 8.6% SLVT (170 swaps after the hold ECO)
     - :doc:`t29_t30_top_signoff`
   * - c22
     - er_channel
     - ``746568b`` from an empty ``build/``; sign-off again on ``7656f51`` and ``03fa1f0``
     - sign-off
     - +3.9 / +3.9 / +4191 at sign-off
     - 0 / 0
     - +20.0 ps (FF, shift); +41.7 ps on the seam output window (SS)
     - 0
     - SIGNOFF PASS, 27 checks, the figures of c21
     - 22,490 cells, 4.5% SLVT
     - :doc:`c22_t31_t32_uncertainty`
   * - t31
     - blansko_er
     - ``8d04420`` to ``fdf7a16``
     - routed hold ECO, failed
     - +20.0 at global route; -22.6 routed, +15.3 after the SLVT ECO
     - 0 / 0
     - shift: 125 endpoints under 30 ps after routing (worst +9.2)
     - 0
     - 0 router violations in routing; the hold ECO's route kept 124 in every try, with a 0.5 um rip-up halo and with every signal net rerouted
     - 139 hold and 5 slew buffers in the ECO
     - :doc:`c22_t31_t32_uncertainty`
   * - t32
     - blansko_er
     - ``bf183fc``; sign-off again on ``03fa1f0``
     - sign-off
     - +16.1 / +16.1 / +3935 at sign-off
     - 0 / 0
     - +23.1 ps (FF, full); +28.6 ps (FF, shift); +25.3 ps on the seam output window (SS)
     - 0
     - SIGNOFF PASS, 29 checks; 0 router violations, the hold ECO's new cells 4 sites apart
     - 46,301 cells, 8.6% SLVT (176 swaps after the hold ECO)
     - :doc:`c22_t31_t32_uncertainty`

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
     - Record
   * - b01
     - working tree on ``14741a8``
     - the bench's own build, 12 runs
     - 11 pass; ``reset_core`` fails in 14 of 20 seeds
     - :doc:`b01_reset_core`
   * - b02
     - ``9fce33b``
     - ``signoff run --only lock,design,bench``
     - PASS, 21 of 21 items; full 1000, half 500 per mille
     - :doc:`b01_reset_core`
   * - m01
     - ``9fce33b``
     - ``signoff run --only mutants``
     - PASS, with 4 survivors answered by stronger checks
     - :doc:`m01_mutants`
   * - m02
     - working tree on ``6cc3690`` (RTL as committed)
     - ``signoff run --only bench`` and ``--only mutants`` after the new checks
     - bench PASS 21 of 21; mutants 30 of 30, control 19 of 20 (survivor 105)
     - :doc:`m01_mutants`
   * - m03
     - working tree on ``b67e521`` (c05 netlists)
     - ``signoff run signoff/er_channel.toml --only mutants`` after the checks for c05's survivors
     - PASS: 30 of 30, control 20 of 20
     - :doc:`c05_partition_signed_off`
   * - m04
     - ``be9dc9f``
     - ``signoff run signoff/blansko_er.toml --only lock,design,bench,mutants`` under signoff 1.6d
     - PASS; mutant 105 survives again
     - :doc:`t19_t22_repeatable_build`
   * - m05
     - ``8459bce``
     - ``signoff run --only lock,design,bench,mutants,coverage`` at both levels, the place rule
     - PASS; top 30 of 30 and 19 of 20 (survivor 103), partition 30 of 30 and 20 of 20
     - :doc:`c14_t23_place_rule`
   * - w01
     - ``3eeb396``
     - ``make ring-sim ring-sim-drift ring-sim-lock ring-sim-bad``
     - 11 runs drain; the earlier rule locks twice; 5 broken variants caught
     - :doc:`c14_t23_place_rule`
   * - w02
     - ``f25ce5e``, RTL of ``e3b4a4a`` and of ``9565c87``
     - ``make ring-loop-mesh ring-loop-switch ring-loop-extra ring-loop-fifo``
     - both loops stop on ``e3b4a4a``; on the mend 11 runs drain and both broken designs fail
     - :doc:`w02_joined_loop`
   * - p02
     - ``130caa1``
     - ``make model`` and ``make model-findings`` under the place rule
     - no error in 9 models; 12 counterexamples
     - :doc:`c14_t23_place_rule`
   * - p01
     - ``e859314`` and later
     - ``make model`` on the seam link
     - trickle at 16 free entries leaves 7 free; at 18, 9 free, no error
     - :doc:`p01_seam_trickle`
   * - s01
     - ``ad8ab42``
     - ``make scan-sim scan-sim-bad``
     - PASS on both levels (12 and 60 chains, seam quiet); the skipped link fails
     - :doc:`s01_scan_shift`
