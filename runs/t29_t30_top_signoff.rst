t29 and t30: the top on c21, and setup after the hold ECO
=========================================================

t29 is the top on the partition c21, with 40 ps of shift hold margin on the
tree and up to 40% hold buffers (:doc:`c21_t29_forward_clock`). Its routing
had begun when the last record was written. It finished on ``554c0fe``,
and its sign-off failed on setup alone. t30 is the same layout with one more
ECO stage, on ``1d95593``. The RTL is that of ``746c87d``, and the partition
is c21, whose databases neither commit changes.

t29
---

The layout ran from the route stage on, in the clone of the earlier runs,
and then through one ``make -k -j3 signoff``. Global route gave setup
+20.0 ps and hold +17.4 ps (full, SS and FF), and detailed routing ended with
0 violations in 2,455 s. The SLVT ECO took the routed -25.6 ps to +16.3 ps
with 339 swaps. The routed hold ECO found 125 shift endpoints under its
30 ps (worst +9.3 ps) and added 139 hold buffers, where the 32 ps tree of
``1c8ed46`` had needed 989. It moved no cell, and its 285 nets routed with 0
violations.

The top's sign-off came out SIGNOFF OPEN with 28 checks passed and
``slack`` open (``runs/excerpts/t29_signoff.txt``). The seam outputs'
hold window now has +25.3 ps at SS, where t28 missed it by 14.2 ps. Setup
missed at SS in full and half rate by 19.8 ps, on 29 endpoints. The 19
failing paths that a session of our own listed on sign-off's parasitics all
start at ``mo2_ready`` and end in ``u_eq2.output_flit`` or
``u_eq2.skid_flit``. The worst:

.. code-block:: text

   mo2_ready (in)                       0.7878
   hold23680/Y (BUFx2_ASAP7_75t_R)      0.8180
   hold15766/Y (BUFx2_ASAP7_75t_R)      0.8470
   hold23681/Y (BUFx2_ASAP7_75t_R)      0.8755
   hold11339, hold15767, hold8954       0.9603
   input5364/Y (BUFx2_ASAP7_75t_L)      0.9903
   _35678_/Y (NOR2x1_ASAP7_75t_R)       1.0375
   _35679_/Y (AO21x1_ASAP7_75t_R)       1.0979
   place3780/Y (BUFx6f_ASAP7_75t_L)     1.1574   78 loads
   _35736_/Y (OA21x2_ASAP7_75t_R)       1.2820
   data required time                   1.2622
   slack (VIOLATED)                    -0.0198

``hold23680`` and ``hold23681`` are not in ``5_3_eco.odb``, so the routed
hold ECO placed them. That stage repairs hold in shift mode and times setup
only there, where the period is long (setup +3,945 ps), so it cannot see
what its buffers cost at full rate. Our flat timing read the same paths at
-8.4 ps, and met hold in every mode, with +7.6 ps in shift at FF where t28
had -1.2 ps. Every other check passed, DRC, LVS, IR, the bench and the
mutants among them.

The change
----------

``1d95593`` gives the top a second SLVT round after the hold ECO
(``5_5_eco_setup.odb``, the same ``flow/eco.tcl`` with ``ECO_AFTER_HOLD``).
It judges setup in full mode at SS and FF on freshly extracted wires, with
the top's 15 ps margin, and leaves every cell named ``hold*`` on its master,
since those buffers are there for their delay. Its apply session times the
hold ECO's mode (shift) again and stops the stage on a miss. On
``tests/cases/eco_setup_hold_buffers_to_slvt.tcl``, which turns every hold
buffer of t29 into an SLVT BUFx4f, it stopped as it should: "the swaps
leave shift hold at -2.3 ps". The partition keeps its flow, since its
sign-off met setup after its own hold ECO.

t30
---

The clone moved to ``1d95593``, and ``make eco-er_channel eco-blansko_er``
ran first, since ``flow/eco.tcl`` is an input of both ECO stages. Both
wrote the same databases as before, byte for byte. Their SPEF files
differed in the date line alone, so each level's hold ECO ran again and
also wrote the same database (the top's ``5_4_eco_hold.odb`` has t29's
checksum). A ``make -k -j3 signoff`` on ``1d95593`` then ran the new stage,
the top's finish, the partition's sign-off (SIGNOFF PASS), our reports and
the top's sign-off. In the latter every slack item passed, and the
``slack`` check failed on our pending row for it alone, which had nothing
left to hold ("nothing fails under the pending row blansko_er:slack: remove
the row"). We stopped that run there. ``fa7811f`` removes that row and the
two rows of our own that t30 answers (flat shift hold and the unfinished
top), and a second ``make -k -j3 signoff`` on it ran both sign-offs, the
gate-level rate switch, the shift simulations of the final netlists, the
reset simulation and the floorplan checks again. The flow's stages and our
flat timing, clock report and layout figures were up to date from the first
make, on the same databases, and were not run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - t29 (``554c0fe``)
     - t30 (``1d95593``)
   * - Flow, setup after the last ECO (full, SS and FF)
     - +16.3 ps before the hold ECO, not timed after it
     - -16.4 ps after the hold ECO, +16.0 ps after 170 swaps
   * - Flow, shift hold after the last ECO
     - +30.1 ps (estimated on the new nets)
     - +28.6 ps (SS and FF)
   * - Sign-off, setup at SS (full / half)
     - -19.8 / -19.8 ps
     - +16.0 / +16.0 ps
   * - Sign-off, seam window hold at SS
     - +25.3 ps
     - +25.3 ps
   * - Sign-off verdict
     - SIGNOFF OPEN, ``slack``
     - SIGNOFF PASS, 29 checks
   * - Flat timing, setup at SS (full / half)
     - -8.4 / -8.4 ps
     - +13.8 / +18.7 ps
   * - Flat timing, hold in shift at FF
     - +7.6 ps
     - +7.6 ps
   * - SLVT cells in the final layout
     - 3,826
     - 3,996 (8.6% of 46,301 standard cells)

In the second make, both levels gave SIGNOFF PASS: the partition 27
checks, the top 29 (``runs/excerpts/t30_signoff.txt``). The top's worst
setup is now +16.0 ps at SS, from ``u_ch2/rxf_flit[6]`` into the crossbar,
and +13.9 ps on the seam outputs at FF in half rate; its worst hold is
+14.1 ps at FF in shift, at ``scan_out[11]``. IR drop is 0.62% on each rail
and the workload takes 136.7 mW at TT, both estimates on the SRAM's
typical-only model. Coverage is 99.5% of lines and 99.1% of branches, and
the mutants 30 of 30 and 19 of 20, with 101 the survivor as before. Our own
scripts in the same make passed: the gate-level rate switch at SS and FF
(3,024 flits at each, shortest pulse 494 ps at ``tx_clk_mux`` and 492 ps at
``tx_clk``) and its bad case, the shift simulations through every chain of
both final netlists and their bad case, the reset simulation, and the
floorplan checks with the top's failing cases. From the first make, on the
same databases: flat timing met setup and hold in every mode and corner
(``runs/excerpts/t30_flat_timing.txt``), the clock report had no failing row
(``runs/excerpts/t30_clock_report.txt``), and the layout figures give 8.6%
SLVT cells at the top and 4.5% in the partition
(``runs/excerpts/t30_layout_figures.txt``). ``.ci/run`` passed in a clean
clone with an empty HOME on ``1d95593`` (1,976 s) and on ``fa7811f``
(2,250 s).

Weaknesses and what was not checked
-----------------------------------

* The new stage's hold guard times shift mode with SS and FF in one
  session. Full-mode hold is timed in its selection session, and half mode
  is not timed again, since the swaps lie on core clock paths whose hold is
  the same in both rates (48.5 ps at FF in each, on t29's paths through
  ``mo2_ready``).
* The hold ECO still times setup in shift mode alone. The new stage
  repairs what it costs afterwards, but only by Vt, so a larger loss would
  need another remedy.
* A stage's content stamp reads the date line of the SPEF that it depends
  on, so a rerun of the ECO stage also reruns the hold ECO, however equal
  its output.
* ``flow/eco.tcl`` still prints a wrong worst slack after the partition's
  recovery (-324.6 ps; :doc:`c21_t29_forward_clock`).
* ``make release`` and ``make handoff`` were not run.
