c19, c20 and t28: the RTL mends of the seam and the queues
==========================================================

Three faults of the RTL of ``2f97f33`` lost, doubled or stuck packets with
legal input. The RTL was mended at each cause, and each mend has a test that
fails on the earlier RTL (design review S6 to S8). Both levels were then built
again from an empty ``build/``. On the way the partition missed setup through
a shift hold buffer, the chains ended on another flop, and the top's shift
constraints took up the hold difference that flat timing had shown (S9).

Faults and mends
----------------

=====================  ===========================================  ============================================
Fault                  Cause                                        Mend (``746c87d``)
=====================  ===========================================  ============================================
Old flits after a      The escape stage's write side is reset on    The transmit stage sends nothing, pads
core reset at half     ``core_clk`` up to two transmit cycles       included, and holds ``so_stop`` high while
rate                   before its read side, which meanwhile sees   the core side is in reset.
                       old entries as full.
Ring lock through the  The queues counted room in flits, so one-    Both queues count 14 places of one maximum
die's mesh             flit packets split it into pieces smaller    packet; an ejection output grants by class
                       than a maximum packet.                       like a transmit output.
Two heads into one     A far stop pulse runs on our forwarded       Low cycles count toward a steady low only
place after a rate     clock, so one that meets our rate-switch     from 11 cycles after a forced stop or a
switch                 pause lasts the pause and looks steady.      reset.
=====================  ===========================================  ============================================

Tests on the earlier RTL (``e3b4a4a``) and on the mended one:

==========================  ==================================================  =============================
Test                        ``e3b4a4a``                                         Mended
==========================  ==================================================  =============================
``test=reset_core``         fails: a ``so0`` head launched 3.904 ns after        passes; all 12 runs pass at
                            ``core_rst_n`` fell, past its third ``core_clk``     both levels
                            edge
``make ring-loop-mesh``     stops, 87 of 400 packets delivered                  drains (:doc:`w02_joined_loop`)
``make ring-loop-switch``   5 packets in channel 1's receive path after 49      drains, 80 switches
                            switches, then stops
==========================  ==================================================  =============================

The ring simulations of two bridges (``ring-sim``, ``ring-sim-drift``,
``ring-sim-lock``, ``ring-sim-bad``) pass on the mended RTL. Three of their
broken-design patches touch the transmit stage and were made again for the
new file.

Layouts
-------

=============  ======================================================================
Commit         Change
=============  ======================================================================
``78b0c04``    the mended RTL, its tests, and the top's shift constraints give the
               registers behind the partitions' ``rxf_*`` 20 ps more hold
               uncertainty (S9)
``94e5155``    the partition's ECO hold repair leaves ``rxf_pop`` alone; the chain-end
               crossing names any receive-path or ring flop; the extra uncertainty
               is 12 ps
``4bf8b88``    the chain-end crossing names the skid, FIFO and ring node flops only
=============  ======================================================================

c19 (``78b0c04``) failed two sign-off items
(``runs/excerpts/c19_signoff_fail.txt``). The ECO's hold repair in shift put a
29.5 ps buffer on ``rxf_pop``, whose full-rate budget leaves the partition
35% of the cycle, and 37 endpoints of the FIFO's output register missed setup
at SS by up to 25.5 ps. That session times shift alone, so it could not see
the cost. The shift hold of that input counts from an input delay of 0, while
the top drives it through the logic of its receive input, so the ECO now
leaves it alone (``runs/excerpts/c19_c20_eco_hold.txt``: 76 cells where c19
had 77). Chain 2 also ended on ``u_skid.read_select[1]``, which the
chain-end crossing did not name. Since chains are stitched by place, the
entry now names the receive-path and ring flops that can end a chain.

c20 (``94e5155``) was built from c19's routed database onward. Its sign-off
failed only on the crossing entry for ``u_rx_capture.*``, which matched
nothing, and passed with the configuration of ``4bf8b88``. t28 is the top of
``94e5155``, built on c20's views. The flow of ``4bf8b88`` is that of
``94e5155``.

Results
-------

* c20, ``er_channel``: SIGNOFF PASS, 27 checks (configuration of
  ``4bf8b88``, ``runs/excerpts/c20_signoff.txt``). Setup +3.8 ps (SS, ``rxf_reset`` output), hold +3.1 ps (SS,
  ``so_data`` output window). Coverage 99.1% of lines and 98.3% of branches,
  mutants 30 of 30 and 20 of 20. IR 0.30% (VDD) and 0.35% (VSS), 12.84 mW.
* t28, ``blansko_er`` (``runs/excerpts/t28_signoff.txt``): SIGNOFF FAIL, 28
  checks passed, ``slack`` failed. Setup +16.8 ps at
  SS in full and half rate, hold +21.2 ps at FF and +27.4 ps in shift at FF,
  IR 0.65% (VDD) and 0.63% (VSS, estimate), coverage 99.5% and 99.1%,
  mutants 29 of 30 and 19 of 20. A new survivor (29) sits in the wait bound
  that ejection outputs now share: ``~input_through`` bit 1 of ``u_arb6``
  stuck at 1, which no bench run reaches. The seam outputs miss their hold window
  at SS::

      fail output_hold/full/SS: -0.014202 ns (at least 0), u_ch2/so_data[41] to so2_data[41]; 268 of 895 endpoints miss, by 2.179 ns in all

  The clock report (``runs/excerpts/t28_clock_report.txt``) gives the cause
  at the partition's pins. The forwarded clock's edge comes 182.4 ps after
  the seam flops (154.5 ps in t27), so the data leads the clock's falling
  edge by 46.4 to 60.0 ps where t27 had 17.1 to 32.3 ps. The partition's own
  window passes with 3.1 ps to spare, and at the top's pins it misses by
  14.2 ps. Why the forwarded clock's path inside c20 is 28 ps slower was not
  found in this run.
* The top's flow: global route +20.2 ps after one repair round, routed
  -13.0 ps, +16.7 ps after the SLVT ECO (181 cells), and the ECO's shift hold
  repair added 68 cells; 0 router violations.
* Flat timing (``runs/excerpts/t28_flat_timing.txt``): setup met in every
  mode (+5.8 ps at SS, full rate, inside the partitions' transmit stage);
  hold met except shift at FF, -1.2 ps on 3 endpoints from ``u_ch1``'s FIFO
  output register into ``u_rx1.hold_data``. The 12 ps of extra uncertainty
  was too little for these paths.
* Layout figures (``runs/excerpts/t28_layout_figures.txt``): the partition
  has 5,858 SLVT cells of 22,475, 26.1% against at most 25% (c18 had 22.0%).
  Its ECO swapped none, so the flow's own repairs chose them. The top has
  7.5%.
* Our other scripts passed on c20 and t28: the clock report, the shift
  simulation through every chain of both final netlists and its failing
  case, the reset simulation, the gate-level rate switch at SS and FF and its
  bad case, the floorplan and scan checks of both levels with the top's
  failing cases, and the tests of the report scripts.
* ``.ci/run`` passed on ``4bf8b88`` in a clean clone with an empty HOME in
  1,540 s, beside the top's flow.

Not checked
-----------

``make signoff`` was not run as one command on ``4bf8b88``. The clone's
runs were stopped twice for the fixes above, and the sign-off runs and our
scripts were then started target by target on the same build. ``make release``
and ``make handoff`` were not run. The partition's views were not rebuilt
after the SLVT miss, and the top was not built again with more hold
uncertainty behind ``rxf_*`` or with a mended forwarded clock.
