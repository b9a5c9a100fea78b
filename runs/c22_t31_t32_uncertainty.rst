c22, t31 and t32: shift setup uncertainty behind ``rxf_*``, and the hold ECO's cell padding
===========================================================================================

The top's shift constraints gave the registers behind the partitions'
``rxf_*`` outputs 28 ps of hold uncertainty with ``set_clock_uncertainty
-hold`` alone. A pin's own uncertainty replaces its clock's, so those pins
had no setup uncertainty in shift at all. A two-register check in ``sta``
showed it: with ``-hold 28`` on the capturing clock pin the setup report had
no uncertainty line, where the clock's 30 ps stood without it, and with
``-setup 300`` beside it the line read 300 ps. ``746568b`` gives those pins
scan_clk's 3% (300 ps) for setup beside their 28 ps of hold. ``8d04420`` adds
a check of our own that fails when any clock, pin or clock pair gets only
one of ``-setup`` and ``-hold``: ``make sdc-uncertainty`` reads both SDCs in
every mode on the final layouts, flat timing reads the top's flat branch
through the same guard, and CI reads the partition's on its global
placement. It was seen to fail on the top's SDC with the new setup line left
out (``make test-sdc-uncertainty``) and on the partition's with its clocks'
setup line left out (in CI).

The runs were made in one checkout whose ``build/`` started empty on this
machine.

c22: the partition
------------------

``make -k -j3 signoff`` on ``746568b`` built the partition from synthesis,
with its layout inputs unchanged since c21. Its sign-off gave SIGNOFF PASS
with 27 checks and the same figures as c21 (setup +3.891 ps, hold
+20.032 ps, 12.728 mW, 120,934 um of wire), so ``runs/signoff.csv`` did not
change. The same sign-off ran again in the make on ``7656f51``, and passed
again. The flow changes of ``7656f51``, ``fdf7a16`` and ``bf183fc`` each
reran the partition's hold ECO, which routed in its first try each time and
wrote the same database, so no later stage of the partition ran.

t31: the top on the new constraints
-----------------------------------

Global route gave the figures of t29 (setup +20.0 ps, hold +17.4 ps, full,
SS and FF). Detailed routing ended with 0 violations in 1,365 s, at setup
-22.6 ps, where t29 had -25.6 ps; whether the changed shift constraints,
which the clock step's shift repair reads, or the router made the
difference was not traced. The SLVT ECO took it to +15.3 ps with 339 swaps.
The hold ECO then found 125 shift endpoints under its 30 ps (worst
+9.2 ps), added 139 hold and 5 slew buffers, and sent 285 nets to the
router, as in t30. This time the route stopped on a pin without an access
point (DRT-1231 on ``u_iq3.buffer_read_pointer[0]$_SDFFE_PP0P_/SI``), and
the tries after it ended with 124 violations each, and the stage failed as
it is written to.

The violations lay in the band under the partitions, around the receive
registers behind ``rxf_*`` (x 103 to 120 um, y 56 to 62 um, and a few near
x 154 and 191 um): shorts, end-of-line and spacing on M2 to M5 between the
new buffers' nets, ``rxf_flit`` nets and older nets. The stage's placement,
repeated outside the flow, put the new cells there in clusters, thirteen of
them within 3 by 1.1 um (x 103.4 to 106.2 um) among older hold buffers, two
sites apart as the usual padding keeps them. Three flow changes were tried
on that database:

- ``c49db9b`` and ``7656f51``: a retry also frees every signal net of the
  standard cells within a halo of the violations. At 0.5 um that was 922
  nets; the router began at 6,246 violations and had 161 after five
  passes, and we stopped it.
- ``fdf7a16``: a second retry frees every signal net (47,732) and routes
  them all again on the global route's guides. It ended on the same 124
  violations.
- ``bf183fc``: the new cells keep 4 sites from their neighbours while they
  are legalized (``ECO_CELL_PAD``, the top only). The first try routed with
  0 violations in 349 s. A copy of the stage outside the flow with 8 sites
  on the same database also routed clean (336 s).

``bf183fc`` keeps the padding and goes back to the retries of ``8d04420``,
since neither the halo nor the full reroute helped.

t32: the top on ``bf183fc``
---------------------------

The hold ECO: 144 cells added, none moved, 285 nets routed with 0
violations; estimated shift hold +30.0 ps. The SLVT round after it took
full-rate setup from -16.2 ps to +16.1 ps with 176 swaps, and shift hold
after the swaps was +28.6 ps (SS and FF).

``make finish-blansko_er`` wrote the final database, and ``signoff run
signoff/blansko_er.toml -j 8 --record`` gave SIGNOFF PASS with 29 checks in
28 minutes (``runs/excerpts/t32_signoff.txt``). Setup is +16.1 ps at SS in
full and half rate and +13.9 ps on the seam outputs at FF in half rate; hold
is +23.1 ps at FF in full rate (``scan_out[29]``), +28.6 ps at FF in shift,
and +25.3 ps on the seam outputs' window at SS. Shift setup is +3,935 ps at
SS. IR drop is 0.62% on each rail and power 136.7 mW at TT, both estimates on
the SRAM's typical-only model. DRC, LVS, the bench, coverage and the mutants
(30 of 30, 19 of 20) pass as in t30.

Beside it, ``make -k -j2`` ran the other targets of ``make signoff`` on the
same databases and exited 0: the rate switch GLS at SS and FF and its
failing case, flat timing (setup +13.8 ps at SS, hold +24.9 ps at FF in full
and half rate and +7.3 ps at FF in shift; ``runs/excerpts/t32_flat_timing.txt``),
the clock report (no FAIL row), the layout figures (top SLVT 8.6%, 4,002 of
46,301 cells), the tests of those scripts, the scan shift simulations and
their failing case, the reset simulation, the floorplan and scan checks with
their failing cases, and the clock uncertainty checks
(``runs/excerpts/t32_sdc_uncertainty.txt``). In the top's shift mode 1,201
objects carry uncertainty, each with both checks; with the new setup line
left out the check fails on 1,196 register clock pins with ``-hold`` alone.
The partition's sign-off there is that of ``7656f51``, whose partition
databases are the same.

Then one ``make -k -j3 signoff`` on ``03fa1f0`` (these records, with the
layouts of ``bf183fc`` up to date) rebuilt no stage and exited 0 in 2,615 s:
SIGNOFF PASS for c22 (27 checks) and t32 (29 checks), with the figures above
(``runs/signoff.csv`` did not change), and every script of our own that it
ran passed. Flat timing, the clock report and the layout figures were up to
date from the make on ``bf183fc`` and did not run again.

``.ci/run`` passed in a clean clone of ``bf183fc`` with an empty HOME in
846 s, and in a clone of ``8d04420`` in about 22 minutes, where its exit
status was not kept; its log shows no failure.
