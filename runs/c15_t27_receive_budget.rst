c15 to c18 and t24 to t27: the receive outputs' budget
======================================================

The top of the place rule (t23) missed setup by 54.0 ps at SS. These runs
find the cause, fix it in the partition's port budget, and mend three misses
that the new layouts showed on the way: a slow net in the partition, repair
lost to the incremental route at the top, and static drop at an SRAM clock
buffer. The RTL is that of c14 and t23 throughout.

Cause
-----

A session of our own on t23's final database, with the sign-off's SDC and
the partition's SS view, listed every top endpoint within 30 ps of failing
setup by the first pin after its startpoint. All of them start at a
partition's ``rxf_flit`` (``u_ch2`` bits 0 and 9, the route offsets, and
``u_ch3`` bit 64, the head flag) and run through route lookup and
arbitration into the queues' state and the crossbar. The partition's view
gave these outputs 382 to 408 ps after ``core_clk`` at its pin. Inside c14
the path from the FIFO's output register to the pin took about 235 ps after
the register's clock (SDFHx1, INVx1 and two BUFx2 of RVT), since the budget
of 70% of the cycle left the top 700 ps and the partition 270 ps after
uncertainty. The top's logic after the pin took 733 ps of the rest.

Changes and runs
----------------

Each commit below was built from an empty ``build/`` in a clone of its own
with ``make -j3 signoff``, at the flow's fixed thread counts.

=============  ======================================================================
Commit         Change
=============  ======================================================================
``aa9dbe8``    ``rxf_flit``, ``rxf_valid`` and ``rxf_reset`` budgeted at 80% for the
               top (170 ps inside the partition), in the SDC and in the partition's
               sign-off configuration
``2dc90ab``    the partition takes the two ECO stages on the routed database (slew
               buffers and SLVT twins, then shift hold at 25 ps); the chain end that
               reaches ``scan_out[11]`` is named as any ring node flop
``6340048``    the route stage repeats setup and hold repair, at most twice, while
               setup fails after the incremental route
``54113c7``    the pending row ``blansko_er:slack`` goes
``96a1ffe``    each SRAM clock buffer of the top stands on the first VSS strap on M5
               beyond the SRAM's halo
=============  ======================================================================

c15 and t24, commit ``aa9dbe8``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's arcs at SS fell by 78 to 96 ps:

=================  ===============  ===============
Output             c14 (ps)         c15 (ps)
=================  ===============  ===============
``rxf_flit[0]``    394.5            311.3
``rxf_flit[9]``    408.5            312.2
``rxf_flit[64]``   390.7            290.3
``rxf_valid``      396.1            316.3
``rxf_reset``      408.0            329.6
``esc_free[0]``    368.8            379.1
=================  ===============  ===============

(rising output, the third load of the view's table; ``esc_free`` kept its
60% budget.)

c15 failed its sign-off on two checks (``runs/excerpts/c15_signoff_fail.txt``):

* ``electrical``: 17 pins over the cells' 320 ps of slew at SS, worst 357 ps,
  all on one net of 37 loads over 20.7 x 52.1 um behind a BUFx5 of LVT (the
  transmit stage's read select). The route stage's repair had met the limit
  on global-route estimates, and the partition had no ECO stage on the
  routed wires.
* ``crossings``: scan chain 11 now ended on ``u_ring_node.out_q[1]`` instead
  of ``u_ring_node.request_data[0]``, so the listed chain end matched
  nothing and the new one was unlisted.

Its setup was +2.8 ps (the ``rxf_reset`` output at SS) and its hold +4.0 ps
(shift, FF).

The top was built on c15's views as far as routing and the ECOs of the flow
(t24), without sign-off, since the partition had failed. Its route stage
ended at -59.1 ps at global route, though its last repair had reported
+20.5 ps: the repair times new and changed nets on estimates until they are
routed, and the incremental route after legalization gave them longer wires
(the worst path, from ``u_rx0``'s hold register into the crossbar, had a
BUFx2 of 10 loads on 337 um of guides). One more round of setup and hold
repair on the routed nets, and the incremental route again, gave +17.2 ps
(``runs/excerpts/t24_route_rounds.txt``). t24 routed at -60.2 ps, and the
SLVT ECO brought it to -9.8 ps in the flow's own reading. No paths from
``rxf_flit`` were among the misses.

c16 and t25, commit ``2dc90ab``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's ECO swapped one driver to SLVT and put one buffer on the slow
net (0 pins over 300 ps after), and its shift hold repair took the worst
shift hold from 2.8 to 25 ps with 91 cells. c16: SIGNOFF PASS, 27 checks;
setup +2.8 ps (``rxf_reset`` at SS), hold +22.9 ps (shift, FF).

t25 met every setup and hold item of its sign-off: setup +15.2 ps at SS in
full and half rate (``u_ch3/rxf_flit[0]`` into the crossbar), hold +14.7 ps
(SS). Its only failing item was the check of the pending rows: nothing
failed under ``blansko_er:slack`` any more, so the row had to go. IR drop was
0.934% (VDD) and 0.947% (VSS), both at ``sram_clock_buffer_4``.

c17 and t26, commit ``6340048``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's route stage took one more round (-1.4 ps at global route
before it, +1.4 ps after); c17: SIGNOFF PASS, 27 checks, setup +2.8 ps, hold
+22.9 ps. The top's route stage needed none (+19.1 ps at global route).
t26 met every setup and hold item (setup +14.3 ps at SS, hold +14.7 ps), and
failed on two:

* ``slack``: the same pending row as t25, which that commit still had.
* ``ir``: 1.0336% of VDD on VSS (7.24 mV) at ``sram_clock_buffer_4``,
  (24.678, 49.14) um, against 1%. The buffer clocks ``u_iq0``'s SRAM. The
  flow puts it at the SRAM's clock pins, and legalization had moved it to
  the first site of a row that the SRAM's halo cuts, at x 24.19 um, where the
  rails are fed only from the M5 strap 3 um to the east. The drop falls along
  the row away from the halo (7.24 mV at the buffer, 6.70 mV 0.5 um east).
  t23 and t25 had the same buffer at the same place, at 0.87% and 0.947%.

c18 and t27, commit ``96a1ffe``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing run: one clone of ``96a1ffe`` with an empty ``build/``, ``make -j3
signoff`` (81 minutes), then ``make -j2 release handoff`` (27 minutes).

* c18, ``er_channel``: SIGNOFF PASS, 27 checks; with ``--release`` SIGNOFF
  PASS, 28 checks. Setup +2.8 ps (SS, the ``rxf_reset`` output), hold
  +22.9 ps (shift, FF).
* t27, ``blansko_er``: SIGNOFF PASS, 29 checks; with ``--release`` SIGNOFF
  PASS, 30 checks. Setup +20.0 ps at SS in full and half rate, hold +14.7 ps
  (SS), shift hold +27.2 ps (FF). IR drop passes (the SRAM clock buffers now
  stand on their straps). The route stage took one repair round after the
  incremental route (+20.6 ps at global route); routed -18.2 ps, +20.0 ps
  after the SLVT ECO (``runs/excerpts/t27_eco_summary.txt``).
* Every own script in ``make signoff`` passed: the shift simulation through
  every chain of both final netlists and its failing case, the reset
  simulation, the gate-level rate switch and its bad case, the clock report,
  outlines, utilization and SLVT share, and the floorplan and scan checks of
  both levels with their failing cases.
* Flat timing (``runs/excerpts/t27_flat_timing.txt``): setup met in every
  mode (+7.2 ps at SS, full rate, inside the partitions' transmit stage);
  hold met except shift at FF, -1.6 ps on 4 endpoints from ``u_ch2``'s FIFO
  output register into ``u_rx2.hold_data``. The views give that path
  +27.2 ps. This stays in ``signoff/pending`` as ``flat_timing_ports``.
* Clocks over both levels at SS (``runs/excerpts/t27_clock_report.txt``):
  ``core_clk`` insertion 377.4 ps, skew among registers 66.2 ps (56.0 ps at
  FF), 163.0 to 164.3 ps to the partition pins and 173.4 to 176.0 ps inside;
  ``tx_clkN`` 229.9 to 232.4 ps, skew 20.3 to 21.5 ps, seam flops within
  6.0 ps; ``rx_clkN`` 154.7 to 155.0 ps, skew 17.0 to 17.1 ps.
* Layout (``runs/excerpts/t27_layout_figures.txt``): partition 54.0 x
  108.0 um, 22,327 cells, SLVT 22.0%; top 256.61 x 179.55 um (46,074 um2),
  43,767 cells, SLVT 7.7%.

The top's layout of the closing run came out with the same global-route
figures as a test build of the same flow on c17's partition (one repair
round, +20.6 ps, hold +10.3 ps), but its final database was not the same byte
for byte; we did not look into why.
