c21 and t29: the forwarded clock's cells, SLVT recovery, shift hold behind rxf_*
=================================================================================

t28 failed its sign-off on the seam outputs' hold window, flat timing missed
shift hold by 1.2 ps, c20 had 26.1% SLVT cells, and the top's mutant 29
survived (:doc:`c19_t28_rtl_mend`). This record gives the cause of the first,
the changes for all four, and the layouts built with them. The RTL is that of
``746c87d``, unchanged.

Cause of t28's seam window miss
-------------------------------

The partition's clock step (``flow/cts.tcl``) puts a delay cell
(``tx_fwd_delay``, HB1xp67) and a port buffer (``tx_clk_out``) on the
forwarded clock's path, seam leaf to delay cell to the NOR of ``u_tx_fwd`` to
the port buffer. Both were created on the NOR's place and left to
legalization. In c20 the delay cell landed 9.3 um away from the NOR, so that
the weak HB1xp67 drove 3.8 fF at 89.5 ps of slew, and the path from the seam
leaf to the port came to 161.5 ps at SS
(``runs/excerpts/c21_forward_clock.txt``). With the delay cell moved beside
the NOR on c20's placed database, the same path was 36 ps shorter.

Changes
-------

===========  ==============================================================
Commit       Change
===========  ==============================================================
``2f3e36a``  The delay cell stands left of the NOR and the port buffer right
             of it, in the NOR's row, and the three are FIRM before the first
             legalization. The partition's ECO recovers SLVT cells with 30 ps
             of setup slack to spare, one at a time, to their LVT twins,
             judged in full mode and timed again in half mode
             (``flow/vt_recover.tcl``). The top's shift constraints give the
             registers behind ``rxf_*`` 20 ps more hold uncertainty, where
             t28 had 12.
``2110745``  The three cells stand two sites apart, as the placement padding
             asks; abutted, ``check_placement`` failed.
``3b870da``  The cells take the NOR's orientation before their place, since
             ``setOrient`` flips a cell about its origin and the port buffer
             had landed on the NOR.
``d4c4cec``  The bench's ``starve`` test checks at each ejection output, with
             every place taken, that a place given back goes at once to
             through heads waiting alone. It fails at 47 cycles against a
             bound of 24 on ``tests/cases/eject_through_counted_as_local.patch``,
             which has the shape of mutant 29 (``make`` has no target for it;
             the failing run was made by hand with the bench built by
             Verilator). The correct RTL takes 14 cycles in every seed tried
             (1 to 4).
``1c8ed46``  The top's shift hold repair on the tree keeps 32 ps, where it
             kept 40. With 40 and the larger uncertainty, which also falls on
             the scan inputs of the registers behind ``rxf_*``, the repair
             stopped at its buffer limit (RSZ-0060, 8,478 buffers, 6,671
             endpoints under the margin) on ``fe3d643``.
===========  ==============================================================

Build
-----

The clone of c19 to t28, whose ``build/`` started empty at ``746c87d``, was
moved to each commit in turn, and each ``make`` reran the stages whose inputs
had changed: the partition from its clock step on (c21, flow of
``3b870da``, which ``1c8ed46`` leaves unchanged for the partition), and the
top from its floorplan on, then again from its clock step on at
``1c8ed46`` (t29). The first ``make -j3 signoff`` on ``fe3d643`` stopped at
the top's clock step (above). On ``1c8ed46`` one ``make -j3 signoff`` then
ran the partition's sign-off, the top's layout from its clock step, the top's
sign-off and every script of our own.

Results
-------

* c21, ``er_channel``: SIGNOFF PASS, 27 checks
  (``runs/excerpts/c21_signoff.txt``). Setup +3.9 ps (SS, ``rxf_reset``
  output), hold +20.0 ps (FF, shift). The seam output window's hold side
  has +41.7 ps at SS, where c20 had +3.1 ps. Coverage 99.1% of lines and
  98.3% of branches, mutants 30 of 30 and 20 of 20. IR 0.31% (VDD) and
  0.35% (VSS), 12.73 mW on the workload at TT, of which 0.036 mW leakage.
* c21's forwarded clock: 123.9 ps from the seam leaf to the port at SS,
  against 161.5 ps in c20 (``runs/excerpts/c21_forward_clock.txt``).
* c21's ECO (``runs/excerpts/c21_eco_summary.txt``): no setup swaps; the
  recovery put 4,842 SLVT cells on their LVT twins, and none went back in
  half mode. 1,017 SLVT cells were left of 23,577 instances after the ECO.
  Its summary line after the recovery reads a setup WNS of -324.6 ps, which
  is not the database's: it comes from OpenSTA's worst-slack tracker after
  single swaps. A session that repeated the recovery on the same database
  read -241.6 ps from that tracker and +4.3 ps from ``report_checks``, and
  fresh sessions of the swapped database read +4.3 ps, the routed figure.
  The line stays in the flow as written, and is listed below.

* c21's layout figures (``runs/excerpts/c21_layout_figures.txt``): 1,017
  SLVT cells of 22,490 standard cells, 4.5% (26.1% in c20), 65.1% of the
  core.
* c21's own scripts in the same ``make signoff``: the gate-level rate switch
  at SS and FF passed (3,024 flits checked at each, shortest pulses 494 ps at
  ``tx_clk_mux`` and 492 ps at ``tx_clk`` at SS) and its bad case failed as it
  should; the reset simulation and the floorplan checks with their failing
  cases passed.
* t29, ``blansko_er`` (``runs/excerpts/t29_top_stops.txt``): not finished.
  On ``fe3d643`` the shift hold repair on the tree, with a margin of 40 ps,
  found 6,671 endpoints under it and stopped at its buffer limit (RSZ-0060,
  8,478 buffers, worst +34.1 ps). The 20 ps more uncertainty behind
  ``rxf_*`` falls on each such register's clock pin, and so also on its scan
  input: 1,575 of those endpoints were registers behind ``rxf_*``. On
  ``1c8ed46``, with a margin of 32 ps, the repair on the tree met it
  (+32.0 ps), global route gave +20.4 ps, routing -26.8 ps and the SLVT ECO
  +15.5 ps (208 cells). After routing, 791 shift endpoints had less than the
  hold ECO's 30 ps (worst -4.2 ps), and its repair added 989 hold buffers;
  the log's RSZ-0032 line gives 37, the count of the last round. Legalized
  among the locked cells, they failed the placement check on padding (689
  cells), which the legalizer keeps only between the cells it moves.
  ``269a962`` checks that placement without the padding; the partition's hold
  ECO ran again with it and wrote the same database, so c21's sign-off still
  holds for it. The top's ECO then counted 989 cells added and 1,199 moved,
  and sent 3,679 nets back to the router. Its detailed route began with
  10,057 violations, reached 2,671 after four passes, and stayed there to
  its 64th; the stage's second try had begun when we stopped it.
* ``a914c19`` to ``1491c6f`` keep 40 ps on the tree and let its mode repairs
  add buffers up to 40% of the instances (``HOLD_BUFFER_PERCENT``, a setting
  of the clock step alone). The partition's clock step and route ran again
  with them and wrote the same databases (no later stage's inputs changed).
  The top's full-rate mode repair first stopped on ``70ebef7``, which gave
  it no such setting, and the unrepaired ``4_cts.odb`` then stood as built
  (``fce1cdb`` now deletes a failed stage's target). On ``1491c6f``
  the top's clock step met its margins: full-rate hold +10.1 ps, half
  +25.0 ps, shift +40.0 ps after 306 s (the shift log's RSZ-0032 line gives
  9,293 buffers); setup +20.5 ps before the mode repairs. Its routing had
  begun when this record was written, and the session closed before it
  ended. It was finished and signed off later on ``554c0fe``
  (:doc:`t29_t30_top_signoff`).
* ``.ci/run`` passed on ``1c8ed46`` in a clean clone with an empty HOME, in
  1,622 s beside the top's flow, and again on ``269a962`` (1,733 s) and
  ``70ebef7`` (1,184 s). Its mutant run of the top caught 30 of 30
  and 19 of 20 (mutant 29 by ``test=starve``; 101 survives as before).

Weaknesses found
----------------

* ``flow/eco.tcl`` prints the worst slack after the recovery from
  ``sta::worst_slack_cmd``, which reads wrong after single swaps in that
  session (above). The recovery's own test of each swap reads the slack at
  the cell's output pins; the sign-off runs and fresh sessions time the
  result.
* The recovery judges each swap by the slack at the cell's outputs. A swap
  also changes the input load on the cell's drivers, which touches paths
  that do not pass the cell; those are not judged one by one.
* The test for mutant 29 had no ``make`` target; it was seen to fail once by
  hand. ``bbb439f`` adds ``make bench-starve-bad``, which CI runs.
* Lowering the tree's shift hold margin to 32 ps moved the work to the
  routed hold ECO, which could not route it (989 buffers). The extra
  uncertainty behind ``rxf_*`` also falls on those registers' scan inputs,
  which need none of it; keeping it off them was not tried.
* Why the top's hold ECO moved 1,199 cells that it had locked was not
  found.

Not checked
-----------

The top on c21 was not finished, so its sign-off, flat timing, the clock
report, the layout figures of the top and the shift simulation of the final
netlists were not run on this design. ``make release`` and ``make handoff``
were not run.
