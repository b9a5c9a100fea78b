t14 to t16: the skew fix and the release build
===============================================

Three clones of the repository, each with an empty ``build/``, ran ``make -j3
signoff`` with the flow's pinned thread counts (8 for every stage and for
detailed routing, 8 for each sign-off run). The machine had 15 cores and
47 GB; the clones ran side by side at times.

==========  ==========  =========================================================
Run         Commit      What it was for
==========  ==========  =========================================================
c08, t14    ``cc48cb1``  the build of t13's flow from an empty ``build/``
c09, t15    ``d4b2a72``  three delay buffers ahead of the top's register tree
c10, t16    ``2a64286``  t15's flow with the hold ECO's two fixes; the release
==========  ==========  =========================================================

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
