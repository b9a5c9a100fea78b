t14 to t18: the skew fix and the release build
===============================================

Clones of the repository, each with an empty ``build/``, ran ``make -j3
signoff`` with the flow's pinned thread counts (8 for every stage and for
detailed routing, 8 for each sign-off run). The machine had 15 cores and
47 GB; the clones ran side by side at times.

==========  ===========  ========================================================
Run         Commit       What it was for
==========  ===========  ========================================================
c08, t14    ``cc48cb1``  the build of t13's flow from an empty ``build/``
c09, t15    ``d4b2a72``  three delay buffers ahead of the top's register tree
c10, t16    ``5578caf``  t15's flow with the hold ECO's two fixes and the new
                         chain-end name: the release clone
t17         ``5e2ef04``  the same clone, the top rebuilt from its ECO stages
                         with the slew fixes: the release
c11, t18    ``5e2ef04``  a second clone from an empty ``build/``
==========  ===========  ========================================================

Two more clones were stopped during the partition's stages: one on
``3fd3432`` for the hold ECO's second fix, and one on ``2a64286`` once t15
showed the chain-end crossing. Neither is recorded further.

c08 and t14
-----------

The partition signed off again (SIGNOFF PASS, 27 checks; setup +4.8 ps, hold
+2.7 ps). The top routed with 0 router violations (880 s) and stopped in its
shift-mode hold ECO:

* The first detailed route of the ECO stopped on DRT-1231 at
  ``u_iq1.input_flit\[45\]$_DFF_P_/SE``. The retry looked the pin up without
  the backslashes that the router prints, found nothing and failed. Commit
  ``3fd3432`` looks names up as printed first.
* Run again with that lookup on the same database, the retry freed the net
  and routed, but ended with 28 violations (20 shorts, the rest spacing and
  cut spacing, on M2 to M6; 13 of them touch a net of a new hold buffer) and
  wrote the database all the same. Commit ``2a64286`` makes the
  stage send the nets that the violation report names back to the router, up
  to four tries, and fail if violations remain.
* Run a third time with that, on the same database, the stage failed as it
  should: tries 2, 3 and 4 each ended with the same 28 violations on the 31
  nets named. Freeing the wires alone gave the router the same guides and the
  same result. The cause was not traced further; t14's database was dropped
  with its configuration, and t15 and t16 met no DRT-1231 and no violation in
  this stage.

c09 and t15
-----------

Commit ``d4b2a72`` puts three ``BUFx4f_ASAP7_75t_R`` ahead of the top's
register tree instead of four. The partition is unchanged; its setting is now
its own and zero.

=======================================  ===================================
Stage                                    t15
=======================================  ===================================
clock trees, setup / hold                +4.4 / +7.9 ps (t14: +25.2 / +8.3)
global route, setup / hold               +12.1 / +9.9 ps, no overflow
detailed route                           902 s, 0 router violations
routed, setup                            -10.1 ps, TNS -44 ps
SLVT ECO                                 219 cells, setup +15.5 ps
shift hold ECO                           127 cells, 253 nets routed again,
                                         288 s, 0 router violations
=======================================  ===================================

The clock report over both levels (``make clock-report``):

=================================  =================  =================
``core_clk``                       t13 (4 buffers)    t15 (3 buffers)
=================================  =================  =================
skew among registers, SS           116.2 ps           61.0 ps
skew among registers, FF           84.0 ps            45.0 ps
the partitions' registers, SS      310 to 347 ps      330 to 359 ps
the top's own sinks, SS            376 to 426 ps      346 to 391 ps
insertion, SS                      426 ps             391.0 ps
=================================  =================  =================

One buffer fewer moved the top's sinks 30 to 35 ps earlier, more than the
buffer's own 24 ps, and the partitions' registers came about 15 ps later.
The cause of the second was not traced; the partitions' clock pins are driven
from the same tree, whose upper levels now carry a different load.

Flat timing across both levels met every mode at SS and FF: setup +17.8 ps
(full and half, SS, from ``u_ch2``'s receive-reset synchronizer into the
crossbar), hold +23.3 ps (full and half, FF) and +4.3 ps (shift, FF). The
top's sign-off run of t15 was stopped by mistake partway; it was run again on
the same database (see below).

The sign-off run of t15 (``make signoff-blansko_er`` again on the same
database) passed 27 checks, slack, electrical, DRC, LVS, IR drop and the 24
gate simulations among them, and failed three:

* ``crossings``: the top's chain 11 ended on ``u_ring_reset_sync.u_stage2``,
  as in t10 and before, and not on the acknowledge synchronizer that t11 to
  t13 ended on and the entry named. The stitch ends the chain on the
  ``ring_clk`` tree's last flop by place. Both are the second stage of a ring
  synchronizer, so the entry now names ``u_*_sync*.u_stage2`` (commit
  ``5578caf``), and ``signoff run --only crossings`` on t15's database passed
  with it (10 of 10 items). A trial entry of ``u_ring_reset_sync*2`` passed
  too, so the wildcard spans a dot and the name also covers
  ``u_top_node.u_ack_sync.g_bit[0].u_stage2``.
* ``levels`` and ``record``: a second ``make signoff`` started in the same
  clone was stopped while it ran the partition's sign-off again, which emptied
  the partition's run folder. The top's run then found no run of the
  partition's own for its GDS, and took no power for the partitions: 85.2 mW
  against 136.0 mW recorded in t13, a difference of four times the
  partition's 12.7 mW.

c10 and t16
-----------

Commit ``5578caf`` carries t15's flow, the two fixes of the hold ECO
(``3fd3432``, ``2a64286``) and the chain-end name. The clone built both levels
from an empty ``build/``.

The partition (c10) said SIGNOFF PASS with 27 checks: setup +3.1 ps (full and
half, SS, from the ``rxf_pop`` port), hold +3.2 ps (shift, FF, from
``scan_in[6]``), 12.68 mW, IR drop 0.38%, mutants 30 of 30 and 20 of 20,
0 router violations. ``--release`` said SIGNOFF PASS with 28 checks. The
gate-level rate switch passed at SS and FF: shortest ``tx_clk_mux`` pulse
495 ps at SS and 497 ps at FF, 3,907 flits checked a corner, and the bypassed
gate failed as it must.

=======================================  ===================================
Stage                                    t16
=======================================  ===================================
clock trees, setup / hold                +7.4 / +8.1 ps
global route, setup / hold               -14.6 / +15.9 ps, no overflow
detailed route                           923 s, 0 router violations
routed, setup                            -30.3 ps, TNS -594 ps
SLVT ECO                                 413 cells in two rounds, setup
                                         +15.5 ps
shift hold ECO                           27 cells, 54 nets routed again,
                                         260 s, 0 router violations
=======================================  ===================================

Flat timing met every mode (setup +18.0 ps, hold +23.5 ps at full rate and
+8.3 ps in shift, both at FF), and the ``core_clk`` spread over both levels
was 39.3 ps at SS and 36.4 ps at FF. The top's sign-off said SIGNOFF FAIL with
28 checks passing and one failing, ``electrical``:

* slew at SS in every mode: ``u_pt_east.q[242]/D`` 358.1 ps,
  ``u_pt_east.q[233]/D`` 350.3 ps, ``place4508/A`` 344.3 ps and
  ``place4544/A`` 321.0 ps, against 320; at TT ``place4508/A`` at 322.7 ps.

The first two are pass-through bits, each a 120 um net from a ``BUFx2`` of LVT
to the east register; the third is a 110 um net from a ``BUFx3`` of SLVT. The
SLVT ECO had found them over its 300 ps and swapped none: it looked the
timer's names up in the database without the database's escapes
(``u_pt_east.q\[242\]$_DFF_P_``), found nothing and went on in silence. For the
third, an SLVT driver has no faster twin.

Commit ``5e2ef04``:

* the ECO stages look names up with and without escapes
  (``flow/eco_names.tcl``), and fail on a name they can't find;
* the routed hold ECO puts a ``BUFx4f`` halfway along each net still over
  300 ps at SS after the swaps (clock, seam and tie nets aside); the buffers
  are legalized and routed with the hold buffers.

On a copy of t16's routed database the new stages swapped 416 cells (3 more),
put in 6 slew buffers and 27 hold buffers and routed them with 0 violations
(303 s).

t17, the release
----------------

The clone took ``5e2ef04`` (``git pull``) and ran the top's sign-off targets
again. Content stamps kept everything before the SLVT ECO; the top was rebuilt
from there and signed off. The partition, whose inputs did not change, kept
c10's database and sign-off.

=======================================  ===================================
Stage                                    t17
=======================================  ===================================
SLVT ECO                                 416 cells, setup +15.5 ps
slew buffers                             6 ``BUFx4f``, on the nets over
                                         300 ps at SS after the swaps
shift hold ECO                           27 hold buffers; 33 cells, 66 nets
                                         routed again, 282 s, 0 router
                                         violations
=======================================  ===================================

The sign-off run said SIGNOFF PASS with 29 checks passing, ``electrical``
among them (19 of 19 items). Per mode and corner, setup / hold in ps
(``scripts/signoff_slack_table.py``; the full table with each worst path is in
``excerpts/t17_signoff_slack.txt``). With every slack positive, no endpoint
fails and the total negative slack is 0.

=====  ========  ==============  ==============  ==============
Level  Mode      SS              TT              FF
=====  ========  ==============  ==============  ==============
c10    full      +3.1 / +32.5    +65.4 / +36.3   +59.7 / +23.5
c10    half      +3.1 / +32.5    +35.4 / +36.3   +29.7 / +23.5
c10    shift     +4209.8 / +12.4 +4339.3 / +9.1  +4401.6 / +3.2
t17    full      +15.5 / +15.3   +50.7 / +34.3   +47.2 / +22.7
t17    half      +15.5 / +15.3   +20.7 / +34.3   +17.2 / +22.7
t17    shift     +3939.9 / +73.6 +4177.5 / +50.7 +4309.8 / +30.5
=====  ========  ==============  ==============  ==============

The top's figures rest on the SRAM's typical view and are estimates.

===========================  ================================================
Check on t17                 Result
===========================  ================================================
IR drop                      0.94% on VDD, 0.85% on VSS, at
                             ``sram_clock_buffer_4`` (estimate)
power                        136.0 mW on the workload at TT, 110.9 mW of it
                             in the partitions and SRAMs (estimate)
routing                      0 router violations, 397,897 um of wire, DRC
                             and LVS pass
mutants, coverage            100% and 95% (mutant 105 survives); 99.2% of
                             lines, 98.7% of branches
flat timing                  setup +18.0 ps (full and half, SS), hold
                             +23.5 ps (full and half, FF), +8.2 ps (shift,
                             FF); TNS 0
``core_clk`` over both       39.3 ps at SS (324 to 364 ps), 36.4 ps at FF;
levels                       insertion 363.5 ps
``tx_clkN``, ``rx_clkN``     every row of the clock report passes
layout figures               die 46,074 um2, 68.8% with macros, 44,005
                             cells, SLVT 8.8% (partition 22.0%)
shift simulation             every chain of the top and its partitions
                             shifts, the seam stays quiet
floorplan checks             both levels pass, and the top's failing cases
                             fail
===========================  ================================================

``make release-er_channel`` said SIGNOFF PASS with 28 checks on c10's
database.

Release 1.0
-----------

The clone then took ``0ea6a22``, whose hand-off pin check follows a seam port
through its buffer (the check had derived only the four ``rx_clkN`` and
failed the top's LEF on the first try), and ran ``make -j2
release-blansko_er handoff``:

* ``signoff run signoff/blansko_er.toml --release``: SIGNOFF PASS, 30 checks.
* ``make handoff``: every view of both levels, the LEF pin check passing both
  LEFs (1,819 and 324 pins) and failing the partition's pin file with two
  seam pins swapped, as it should. The files and their sizes are in the
  README's *Release 1.0*.

The reset simulation passed (500 samples, no unknown control output), and
``make picture-er_channel picture-blansko_er`` drew the pictures in
``doc/images``.

.. image:: ../doc/images/blansko_er_routed.png

.. image:: ../doc/images/er_channel_routed.png

c11 and t18, the clean build of the release commit
--------------------------------------------------

A second clone built commit ``5e2ef04`` from an empty ``build/`` with one
``make -j3 signoff`` (86 minutes, beside t17's release runs). It ended with
exit status 0: every target of ``make signoff`` passed.

===========================  ================================================
Check on c11 and t18         Result
===========================  ================================================
``er_channel`` sign-off      SIGNOFF PASS, 27 checks: setup +4.0 ps, hold
                             +2.3 ps (shift, FF); 12.68 mW; IR 0.38%
``blansko_er`` sign-off      SIGNOFF PASS, 29 checks: setup +17.0 ps, hold
                             +15.6 ps; 135.8 mW and IR 0.93% (estimates);
                             394,632 um of wire, 0 router violations
SLVT ECO, hold ECO           297 swaps; 1 slew buffer, 145 cells added,
                             288 nets routed again, 0 router violations
flat timing                  setup +20.9 ps (full and half, SS); hold
                             +23.3 ps (full, FF), +0.6 ps (shift, FF, from
                             ``scan_in[18]`` into ``u_ch0``'s skid)
``core_clk`` over both       72.6 ps at SS, 56.3 ps at FF; insertion 389.0 ps
levels
layout figures               44,016 cells at the top, SLVT 8.4% (partition
                             22.0%)
own scripts                  shift and reset simulations, gate-level rate
                             switch (shortest pulse 494 ps at SS, 497 ps at
                             FF), floorplan and scan checks, and the failing
                             case of each, all as expected
===========================  ================================================

The figures differ from t17's, though the inputs of every stage but the top's
ECOs are the same: the flow does not repeat exactly on this machine. The
shift hold of the partition's ``scan_in`` pins at FF is the thinnest margin in
both builds (+2.3 and +3.2 ps inside the partition, +0.6 and +8.2 ps flat).

The same clone then ran ``make -j2 release`` and, after a ``git pull`` of
``0ea6a22`` for the hand-off pin check, ``make handoff``. ``er_channel`` said
SIGNOFF PASS with 28 checks. ``blansko_er`` passed 29 checks and failed
``record``: "runs/signoff.csv must have the columns name, figure and value".
The pull had left a merge conflict in the clone's ``runs/signoff.csv`` (its
own ``--record`` figures against the committed ones) while the run read it.
That item was not run again. ``make handoff`` wrote every view and its pin
check passed both LEFs and failed the swapped case, as it should; before the
pull, the check of ``5e2ef04`` had failed the top's LEF as in t17's first try.
