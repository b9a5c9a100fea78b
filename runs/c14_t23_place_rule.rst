c14 and t23: the stop counted in places
=======================================

The escape ring of two bridges locked through its receive paths (review item
S1): the skid's stop level and trickle could hold a sender stopped inside a
packet whose place the ring needed. The RTL now follows rule 3 of the place
model. A receive path is counted in four places of one maximum packet, packets
cross the seam whole, the top returns a place with ``rxf_done`` once it has
taken the packet's tail, and the stop is low with two places free, high with
none, and with one free drops for 2 cycles after 11 high. The sender starts a
second head within 11 cycles only after 6 low cycles. The plan's *Stop*
section and the interface page give the rules.

Findings on the way
-------------------

Each of these was found by a run and fixed before the layout of c14 and t23.

* Ring bench, bridge 1's clock 0.2% slow: a 2-cycle pulse reached the sender
  3 cycles long, the sender took the third low cycle for the steady level,
  and a receive path counted 5 places and the ring stopped. The seam link
  model found the same at equal rates, where both synchronizers can widen the
  pulse by a cycle (up to 4). The steady low went from 3 cycles to 6
  (``f19a84a``).
* Bench ``framing``: a head marker inside a nine-flit packet restarted the
  capture's framing and took a place that was never returned, so so2_stop
  stayed high with two packets counted. The capture now starts a packet only
  between packets, and only ``flit_start`` takes a place (``8459bce``).
* First layout of the top: setup -69 ps at the clock-tree stage on
  ``u_chN/rxf_done``, which came from the arbiter's grant late in the cycle.
  It now leaves a register one cycle after the take (``2f97f33``).
* The partition's die grew past its outline goal with the new logic (54.2 x
  108.4 um at 58%). ``DIE_AREA_MAX`` holds it at 54 x 108 um, and utilization
  rose to 58.5% (``f19a84a``).
* Gate-level rate switch in c14: the bench's count for ``rxf_done`` moved
  before the partition's registers sampled the pop, so places were lost and
  1,564 of 1,592 flits never came back. The bench was fixed (``34a11ee``);
  the netlist passed at SS and FF.

Function runs
-------------

=====================================================  ==================  ==============================================
Run                                                    Commit              Result
=====================================================  ==================  ==============================================
``signoff run`` top, ``--only lock,design,bench,       ``8459bce``         PASS; 30 of 30 and 19 of 20 (survivor 103,
mutants,coverage``                                                         the former 105, same line)
same, partition                                        ``8459bce``         PASS; 30 of 30 and 20 of 20
bench, design and 12 runs with ``rxf_done``            ``2f97f33``         PASS; full rate 1000, half 500, one-flit 166
registered
``make ring-sim``, ``ring-sim-drift``,                 ``3eeb396``         5 and 6 runs drain; both old locks; 5 broken
``ring-sim-lock``, ``ring-sim-bad``                                        variants caught
``make model``, ``make model-findings``                ``130caa1``         no error in 9 models; 12 counterexamples
=====================================================  ==================  ==============================================

Layout
------

One clone of ``2f97f33`` with an empty ``build/`` ran ``make -j3 signoff``.
The partition (c14) signed off, and the gate-level rate switch then failed on
the bench fault above. The clone was moved to ``34a11ee``, whose changes are
in the bench and documents only, and ``make -j3 signoff`` ran again: the
partition's stages were kept, its sign-off and the rate switch passed, and the
top (t23) was built.

c14, ``er_channel``::

    SIGNOFF PASS er_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

====================  ==================  =================  ===================
Mode                  SS setup / hold     TT                 FF
====================  ==================  =================  ===================
full                  +7.4 / +25.4 ps     +68.4 / +22.0      +61.7 / +12.3
half                  +7.4 / +25.4        +38.4 / +22.0      +31.7 / +12.3
shift                 +4153.0 / +20.5     +4288.5 / +15.7    +4360.0 / +11.1
====================  ==================  =================  ===================

Die 54.0 x 108.0 um, 58.5% at placement, 19,533 cells at synthesis; IR drop
0.29% (VDD) and 0.38% (VSS); 12.75 mW on the workload at TT; coverage 98.5%
of lines and 97.7% of branches; mutants 30 of 30 and 20 of 20.

t23, ``blansko_er``: setup does not close::

    FAIL  slack        52 of 54 items passed, 217 s
    SIGNOFF FAIL blansko_er (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

    setup/full/SS -0.054003 ns (at least 0), u_ch2/rxf_flit[0] to u_eq2.unreserved[6]$_SDFF_PP0_/D; 68 of 11505 endpoints miss

====================  ==================  =================  ===================
Mode                  SS setup / hold     TT                 FF
====================  ==================  =================  ===================
full                  -54.0 / +7.5 ps     +51.9 / +27.9      +47.9 / +20.6
half                  -54.0 / +7.5        +21.9 / +27.9      +17.9 / +20.6
shift                 +3985.7 / +43.3     +4208.1 / +38.9    +4331.8 / +30.2
====================  ==================  =================  ===================

The other 28 checks pass: IR drop 0.93% (VDD) and 0.87% (VSS), 136.5 mW on
the workload (both estimates), coverage 99.2% of lines and 98.8% of
branches, mutants 30 of 30 and 19 of 20 (mutant 103, the former 105). Flat
timing (``make flat-timing``) gives setup -50.8 ps at SS in full and half
rate (57 endpoints, from ``u_ch2``'s FIFO register into ``u_eq2``), hold
+12.3 ps, shift met. The stages' own reports:

=========================================  ===========================  ==============================
Stage                                      t23                          t22 (release 1.1)
=========================================  ===========================  ==============================
clock trees, setup / hold                  +13.8 / +6.9 ps              +18.1 / +9.3 ps
global route before repair                 -186.7 ps, 1,265 endpoints   -67.7 ps, 886 endpoints
global route after repair                  -158.3 ps, 56 minutes        +20.2 ps, 4 minutes
routed, before and after the SLVT ECO      -100.7 and -99.8 ps          -15.3 and +16.2 ps
sign-off, SS, full and half rate           -54.0 ps, 68 endpoints       +12.1 ps
global route overflow                      2 (M4)                       0
=========================================  ===========================  ==============================

The failing endpoints are the state of injection queue 3
(``u_iq3.buffer_read_pointer``, ``buffer_count``), whose grant depends in the
same cycle on the partitions' ``rxf_reset``, ``rxf_flit`` and ``esc_free``
through the arbiters in the middle of the band. The worst path after the
repair at global route starts at ``u_ch3/rxf_reset`` (425 ps after the clock
at the pin, as in t22's view) and loses about 180 ps in wire: global routing
took that net from the partition's pin at x 213 um down to a repeater at
(175.5, 1.4) um by the die's south edge and back up to the receive-input
logic at x 108 um, out of the band between the partitions and the SRAMs.
Global routing ended with 2 edges over on M4, but both lie at the west edge by
the pass-through inputs (x 6.8 to 7.4 um), not on this net's way, so why the
router left the band is not known yet. In t22 the same net
ran straight along the band with one buffer. The other failing paths share the layout: the arbitration sits at the
middle of the die (flops of the arbiters at x 100 um), 100 um from the third
partition's pins and 80 um from the third injection queue.

The partition's arcs for these ports hardly moved from t22's views (rxf_reset
396 against 397 ps, esc_free 12 ps faster, rxf_flit and rxf_valid up to 24 ps
slower). The netlist of the top changed by four registers and four nets. What
changed is the placement, and with it the routing of the band. A run of
global routing with ``-critical_nets_percentage 10`` on t23's clock-tree
database gave the same worst path, so that option is not the answer.

Excerpts: ``runs/excerpts/t23_signoff_slack.txt``, ``t23_eco_summary.txt``,
``t23_flat_timing.txt`` and ``t23_rxf_reset_path.txt`` (the net's buffers and
the worst path after the repair at global route, read from the stage's
database by a session of our own). The placement is
``doc/images/blansko_er_place_t23.png``.

What is not done: the top's sign-off on t23 fails on slack. Its make stopped
there, and the own scripts that follow it in ``make signoff`` were run with
``make -k`` on the same clone.
A fix needs the band's routing or the arbitration's placement; the next step
is to read the congestion map of the band and to place the receive inputs
and arbiters with their partitions.
