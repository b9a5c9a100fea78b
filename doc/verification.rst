Verification
============

The self-checking testbench ``blansko_er_tb`` (``tb/``) drives the whole
bridge as ``dut`` and was written from :doc:`plan` and :doc:`interface`, not
from the RTL. The partition is tested where it stands, as ``dut.u_ch0`` (and
its three copies). The bench models each far die (a transmitter that keeps the
sender rule of :doc:`interface` against our ``soN_stop``, through its own
capture and synchronizer, and a receiver that raises ``siN_stop``), the four
mesh ports, and a register-ring host that waits for each frame to come back.

The reference model (``tb/er_ref_model.sv``) predicts each packet's output and
content: routing by the tables, local packets by endpoint, the offset step at
the seam outputs, and markers rewritten by the length. The scoreboard keeps
one queue for each input and output pair and requires the flits of a packet to
leave consecutively. Every run also checks, in every cycle:

* the 8 pad flits after each core reset, and the levels of ``soN_valid`` and
  ``soN_stop`` in resets and test mode;
* in a core reset, ``soN_valid`` low and ``soN_stop`` high from the first
  transmit edge at or after the third rising edge of ``core_clk``, and before
  that edge only the rest of what was already on its way to the seam;
* every head our transmitter sends, against the sender rule replayed on a copy
  of our stop path (capture on ``rx_clkN``, two flops on ``tx_clkN``), and the
  tail of each packet within 16 transmit cycles of its head, so that a packet
  never waits for the stop;
* ``soN_stop`` against the packets counted in our receive path: never high
  with at most 2, pulses of 2 cycles after about 11 high with 3, high with 4;
* every high and low phase of every ``tx_clkN`` (at least 450 ps), and
  ``soN_stop`` high around each pause of it and for three cycles of the new
  ``tx_clkN`` after it;
* that every seam output changes at least a quarter of the ``tx_clkN``
  period away from its rising edges, so the far die captures in the middle of
  the window;
* ``soN_stop`` high and no head sent from the third transmit cycle after a
  receive reset reaches the receive path;
* the last half-rate edge of ``tx_clkN`` within 16 core periods of a core
  reset;
* ``moP_flit`` held while not taken, ``miP_ready`` low in reset;
* ``pt_out`` against ``pt_in`` two cycles earlier, and each ring frame.

While the chains shift, register state is undefined until the next reset, so
the ring host, the far links and the mesh ports judge nothing then. The levels
of ``soN_valid``, ``soN_stop`` and ``tx_clkN`` in test mode stay checked
throughout. The cases ``tests/cases/regs_valid_in_shift.patch``,
``rate_restart_short.patch``, ``rx_scan_clock_inverted.patch``,
``tx_clock_forwarded_uninverted.patch``, ``rx_reset_sync_input_stuck1.patch``,
``core_rx_reset_sync_input_stuck1.patch`` and ``rate_reset_long_stuck0.patch``
each make a run fail; all seven did again on the bench of the place rule
(commit ``942c5e4``, ``signoff run --only design,bench`` on a patched clone).

Runs
----

Each run is one plusargs entry of the design description; signoff adds
``+period_ns=1.0``.

=================  =================================================================
Run                What it checks
=================  =================================================================
``workload``       full rate, 9-flit streams on all eight seam directions with
                   entering, turning, staying and local traffic; prints
                   ``full_rate_permille`` and gives the power activity
``half``           every channel at half rate; ``half_rate_permille``
``rate_switch``    each channel full to half to full under traffic
``reset_core``     core reset in mid-packet at both rates and random phases;
                   pads, reset levels, an access in the first cycle after;
                   resets of idle seams after traffic, three channels at half
                   rate and one at full, and of a packet going out at half rate
``reset_rx``       each receive reset alone under a granted packet and while the
                   far die stops us; completion with zero flits and its counter
``reset_ring``     ring reset during a route-table write under traffic
``stop_switch``    stop as a rate switch starts with the receive paths loaded,
                   our side at half rate and the far side at full; the pulses
                   with 3 packets held and the steady stop with 4
``order_stop``     mixed lengths under random stop, FIFO and skid filled and
                   released
``framing``        missing and extra tails, a corrupted length, headless flits, a
                   far transmitter reset in mid-packet followed by pads
``latency``        one head from the seam pins to ``moP``; strict round robin
``starve``         an entering packet behind a through stream at a half-rate
                   output; one-flit packet rates; the last free place of every
                   transmit output; at each ejection output, with every place
                   taken, a place given back goes at once to through heads
                   waiting alone (``eject_through_wait_cycles``, bound 24)
``regs``           every register of every node, unmapped addresses, frames
                   beyond the last node, then test mode: one head captured on
                   ``scan_clk`` from si0 to mo0, a shift, and a return to
                   functional mode through a reset of every domain
=================  =================================================================

Results
-------

From the partition's sign-off run c21 (commit ``1c8ed46``; the bench runs on
the RTL of ``746c87d``):

===================================  ======  ================================
Figure                               Value   Bound
===================================  ======  ================================
``bench_full_rate_permille``         1000    at least 999 (specification)
``bench_half_rate_permille``         500     at least 499 (specification)
``bench_head_latency_cycles``        10      12 (11 plus one of phase)
``bench_entering_wait_cycles``       107     144, derived from the wait bound
``bench_through_single_permille``    166     none; two heads in 12 cycles
``bench_entering_single_permille``   166     none; two heads in 12 cycles
``bench_far_flits_after_stop``       11      none
``bench_eject_through_wait_cycles``  14      24
===================================  ======  ================================

The one-flit figures were 750 and 500 under the earlier stop rule, before the
seam sender's head window. ``bench_far_flits_after_stop`` counts the flits
that our transmitter sends after ``siN_stop`` rises at the pins, the rest of a
started packet and heads sent before the stop reached it; it was 3 under the
earlier rule, which stopped inside a packet.

The first mutant run caught the required share with four survivors, each
answered by a stronger check. The top's run on ``1c8ed46`` (CI) caught 30 of
30 mutants and 19 of 20 in control logic; the one survivor (101) is listed in
``signoff/pending`` with our proof that it changes no output. Mutant 29 of
t28's run, in the wait bound of the ejection outputs, is caught by ``starve``
since ``d4c4cec``. ``make bench-starve-bad`` runs the bench on a copy with
``tests/cases/eject_through_counted_as_local.patch``, which fails there at 47
cycles against the bound of 24. The target fails if the bench passes or fails
anywhere else.

Model counterexamples
---------------------

Each counterexample of the protocol models (:doc:`models`) is kept as a
test:

* A stop pulse widened by the crossings between the dies' clocks, taken for a
  steady low: ``make ring-sim-bad`` runs the ring with the steady low cut back
  to 3 cycles and bridge 1's clock 0.2% slow, and must find 5 packets in a
  receive path and the ring stopped.
* Gaps inside a packet from a receive path: in ``order_stop`` the far
  transmitters leave 15% of their cycles idle, also inside packets, and stop
  us at random, and the scoreboard checks that packets routed to transmit
  outputs arrive whole and in order.
* Shared mesh inputs lock the ring: ``make model-findings`` rebuilds both
  variants and must find the lock. The bench keeps the port rule in every run.

Other checks
------------

``make model`` runs the protocol models (:doc:`models`), outside CI.
``make reset-sim`` runs a four-state simulation of ``blansko_er`` in Icarus
with the kit's cell models, and fails if any control output (``tx_clkN``,
``soN_valid``, ``soN_head``, ``soN_tail``, ``soN_stop``, ``miP_ready``,
``moP_valid``, ``ring_out``, ``scan_out``) is unknown from 100 ns into reset
onwards. ``make reset-sim-bad`` shows it failing on a copy whose ejection
valid has lost its reset.

``make scan-sim`` shifts a pattern through every chain of both levels on the
stitched netlists in Icarus, and checks that every ``soN_valid`` stays low,
``soN_stop`` high and ``tx_clkN`` low throughout; ``make scan-sim-bad`` shows
it failing on a partition whose chain 5 skips a flop.

``make scan-sim-final`` does the same on the final netlists of both levels
(all 60 chains).

``scripts/check_floorplan.tcl`` checks the floorplan and scan targets of a
placed level: pin sides, the seam pins of the top straight above their
partition pins, SRAM orientation and keep-outs, routing layers, partitions on
the core's north edge with channels of at most 12 um, every seam net wired
from its port to one partition pin with no cell (``rx_clkN`` included), and
chains of at most 500 flops. ``make test-check-floorplan`` shows it failing
on a partition floorplan with a ring pin on the wrong side, and ``make
test-check-floorplan-top`` on two copies of the top's placement: one with
``u_ch2`` a row below the core edge, one with a buffer on ``si0_valid``.

``make flat-timing`` times both levels flat (both netlists, each level's
SPEF, every mode at SS and FF); ``make clock-report`` measures each clock's
insertion and skew over both levels against the plan; ``make
layout-figures`` gives outlines, utilization and the SLVT share. Each fails
on its case in ``tests/cases`` (``make test-reports``).

``make mutant-proof`` proves the top's surviving mutant 103 (105 before ``rxf_done`` moved the draw) equal to the RTL
at module level and fails on its stuck-at-1 twin.

Gate-level simulation, coverage and equivalence are run by ``signoff`` on
each level (runs c05 and t04).

Gate-level rate switch
----------------------

The RTL bench sees every edge of ``tx_clk`` on a half period, so it cannot
show a glitch of the rate mux. ``make rate-switch-gls``
(``scripts/rate_switch_gls.sh``) therefore switches the rate of the routed
partition on its final netlist, with routed delays at SS and at FF. For each
corner, OpenROAD writes SDF from the final database, the flow's Liberty copies
of that corner and the partition's SPEF, and Icarus runs the netlist with the
kit's cell models and the testbench ``rate_switch_gls_tb``
(``tests/rate_switch/``). The two corners run side by side on one thread
each.

The testbench loops the seam back through a model of the far die. The core
side writes one- and nine-flit packets into the escape stage whenever a place
is free, leaving one cycle in sixteen idle at random, and takes ``rxf_flit``
in seven cycles out of eight. The far receiver captures ``so_*`` on the rising
edge of ``tx_clk``, checks the 8 pad flits and then every flit in order
against those written, and hands them to the far transmitter. That transmitter
sends them back on ``rx_clk`` (1 GHz, its own phase) and keeps the sender rule
against ``so_stop`` through a capture flop and two synchronizer flops. The core
side raises ``rxf_done`` with the last flit of each packet it takes. The far
receiver raises ``si_stop`` in short random bursts. Over the register ring the bench writes the control
register, full and half in turn, at random ring cycles, until each direction
of the switch has started at both levels of ``core_div2`` and at least 8
switches are done. It then ends at half rate with a core reset.

The run fails on any of these:

* a high or low pulse under 450 ps at ``tx_clk_mux`` or at ``tx_clk``, or an
  unknown level on either;
* a flit on ``so_*`` or ``rxf_flit`` that differs from the next one expected,
  a flit with none expected, or a flit still missing once both directions
  have drained, so that none is lost or duplicated;
* a pause of ``tx_clk`` longer than 8 core cycles, no period at either rate,
  or a switch direction that missed a divider phase;
* pads other than 8 after each reset, or ``tx_clk`` not back at full rate
  after the core reset at half rate.

Icarus takes the SDF only in part, so the script annotates what it can and
we check the rest by STA:

=============================  ===========================================================
Routed delay                   How the run takes it
=============================  ===========================================================
cell delays (IOPATH)           annotated by Icarus with one path per pin pair, where
                               conditional entries fold into the latest (SS) or
                               earliest (FF) value
wire delays (INTERCONNECT)     written into the netlist copy as a delayed assignment in
                               front of each load pin
SDF triples                    the late entry at SS and the early one at FF
timing checks                  not modelled by Icarus, so the STA script below stands in
=============================  ===========================================================

Icarus looks each SDF name up by scanning its scope, splits instance names at
every '.', and cannot place an interconnect delay across a module port.
``tests/rate_switch/sim_netlist.py`` therefore writes a copy of the netlist
with plain names, without taps and fill, and with the cells spread over
wrapper modules of 150, and an SDF to match. The kit's models keep several
conditional paths for one pin pair, on which Icarus puts the SDF delay
unreliably, so ``tests/rate_switch/cell_models.awk`` keeps one plain path for
each. Icarus path delays are inertial, so a pulse shorter than the delay of
the cell it enters (about 10 to 90 ps here) does not reach the next net. The
simulation thus shows glitches wider than that, and the STA covers the gate
timing that would let narrower ones through.

``scripts/rate_switch_sta.tcl`` runs on the final database at SS and FF. It
defines ``core_div2`` at its own driver, so that both gates see a clock, and
reports the setup and hold of each gate's enable against that gate's clock.
It then holds each setting of the gates by case analysis and reports the
pulse widths at every register clock pin and, from the clock arrivals, at the
mux output and at the port buffer of ``tx_clk``. It fails on any violation,
any width under 450 ps, or any report that is missing. Setup and hold of the
data paths are not repeated here, since flat timing and sign-off cover them.

Results
~~~~~~~

From ``make rate-switch-gls`` on commit ``a67f554`` with this test's files
added, on the final netlist of run c05 (3 minutes 43 seconds). The release
build's netlist (c10, commit ``5578caf``) gave the same pulse widths, counts
and flits at both corners except the longest period (6.573 ns at SS, 6.536 ns
at FF), and the bypassed gate failed there too. On the build of ``332a9de``
(c12), the shortest pulses were 494 ps (SS) and 497 ps (FF) at
``tx_clk_mux`` and 495 ps at ``tx_clk`` at both corners, with the same counts
and flits, and the bypassed gate failed as well. The table gives c05's run:

========================================  ===========  ===========
Figure                                    SS           FF
========================================  ===========  ===========
switches (to half, to full)               5, 4         5, 4
switch starts at ``core_div2`` low, high  4, 5         4, 5
``tx_clk_mux`` shortest high, low         505, 495 ps  503, 497 ps
``tx_clk`` shortest high, low             497, 503 ps  494, 506 ps
pulses at ``tx_clk_mux``                  4,542        4,542
pulses at ``tx_clk``                      4,541        4,542
longest ``tx_clk`` period (pause)         6.572 ns     6.537 ns
flits checked in transmit                 1,705        1,705
flits checked in receive                  2,202        2,202
far stop bursts                           32           32
========================================  ===========  ===========

=====================================  ============  ============
STA figure                             SS            FF
=====================================  ============  ============
full gate enable setup slack           648.8 ps      792.0 ps
full gate enable hold slack            245.5 ps      133.0 ps
half gate enable setup slack           683.2 ps      812.9 ps
half gate enable hold slack            183.5 ps      98.6 ps
``tx_clk_mux`` high, low at full rate  503, 493 ps   501, 496 ps
``tx_clk`` high, low at full rate      495, 501 ps   493, 502 ps
``tx_clk_mux`` high, low at half rate  1003, 997 ps  1003, 997 ps
``tx_clk`` high, low at half rate      998, 1001 ps  994, 1003 ps
register clock pins violated           0 of 4,250    0 of 4,250
=====================================  ============  ============

The half gate's hold check is the race that the rate control avoids, an
enable launched at the core edge where ``core_div2`` rises. It is met by
98.6 ps even so. The bench draws the same random numbers at both corners,
so the traffic and the switch points are the same. As a check on the
annotation, a rising edge of ``tx_clk`` follows the falling edge of
``core_clk`` by about 360 ps in the SS simulation, inside the 310 to 378 ps
that the STA gives with its derates.

``make rate-switch-gls-bad`` edits the netlist with
``tests/cases/rate_switch_full_gate_bypassed.sed``, which makes the full-rate
gate a plain AND, so that its enable acts at once while ``core_clock`` is
high. The edited cell has no SDF entry of its own and runs with no delay. At
SS the simulation finds high pulses of 236 to 263 ps at ``tx_clk_mux`` at each
change of that enable (9 in the run), two corrupted flits, and the STA a hold
slack of -282.7 ps on the gate, so the run fails as it must.

The test does not cover the far die at half rate or at another frequency, a
core or receive reset during a switch, test mode, or metastability at the
crossings, which zero-width flops in simulation cannot show. We have not run
it on the top's final netlist. That needs the partition's netlist four times
under the top's, an SDF joined from both databases, and the SRAM model with
typical timing only. From the partition's run (about 100 s of simulation per
corner for 3 us), we estimate the top at ten to twenty minutes per corner.
