t19 to t22: the release record, a repeatable flow and its build
================================================================

t19: the top's release run on t18's build
-----------------------------------------

The clone of c11 and t18 was reset to ``be9dc9f`` (whose layout inputs are
those of ``5e2ef04``), and ``make release-blansko_er`` ran on t18's build. No
stage was rebuilt. SIGNOFF PASS, 30 checks, 26 minutes::

    PASS  drc          3 of 3 items passed, 1550 s
    PASS  mutants      2 of 2 items passed, 1551 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS blansko_er: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This replaces t18's release result, whose ``record`` item had failed on a merge
conflict of ours in the clone's ``runs/signoff.csv``.

The same day ``signoff run signoff/blansko_er.toml --only
lock,design,bench,mutants`` ran under signoff 1.6d on ``be9dc9f`` (4 threads,
11 minutes). Mutant 105 survived again, with the same note.

Why builds did not repeat
-------------------------

Two clones of ``be9dc9f`` built the partition to placement at 4 threads. The
databases were byte for byte the same up to global placement. The scan stitch
database differed in its bytes while its DEF did not, and after placement the
DEFs differed in 94 lines: the timing repair had split the scan-enable net's
loads among its new buffers differently.

The cause is in ``scan_stitch.tcl``. It destroyed the scan-enable and
scan-input nets left without loads in ``lsort -unique`` order, and a list of
database handles sorts by the handle's text, which holds the object's heap
address. The order of destruction therefore changed from run to run, and with
it the free lists from which later stages take new objects, so later loops met
the same objects in another order. The clock tree step at the top and the hold
ECO sorted handles the same way. Commit ``8863c47`` puts those lists in name
order, and ``99449f6`` undoes one of its changes, where the list held names
already.

==========================================  ===============  ===============
Database                                    Before the fix   After the fix
==========================================  ===============  ===============
partition, global placement                 same             same
partition, scan stitch                      differs          same
partition, placement                        differs          same
partition, final database, DEF, Verilog     not compared     same
top, placement and clock tree               not compared     same
top, routed, ECO and final database         not compared     same
==========================================  ===============  ===============

After the fix the comparison was between the clone of t20 and a second clone
of the same flow, each at 8 threads. The partition's timing views
hold the same arcs, but ``write_timing_model`` wrote two groups of the SS view
in another order. The top's databases came out the same all the same.

c12 and t20: the build of the repeatable flow
---------------------------------------------

A clone of ``8863c47`` with an empty ``build/`` ran ``make -j3 signoff``. The
partition built and the top stopped in its clock tree step: ``99449f6`` had
not yet undone the change on the SRAM clock roots, which are names. With
``99449f6`` the partition was built again from its clock tree step, to the
same database, and the top from its clock tree step. ``make -j3 signoff`` then
ran both sign-offs side by side:

* c12, ``er_channel``: SIGNOFF PASS, 27 checks.
* t20, ``blansko_er``: 28 checks passed and ``levels`` failed, "no run of its
  own has judged this GDS". The top's run started together with the
  partition's, which empties its folder first, so the top found no verdict on
  the partition's GDS. Commit ``332a9de`` makes the top's sign-off wait for the
  partition's.

Every own script of ``make signoff`` passed in that run.

c12's sign-off slack in ps, setup / hold:

======  ================  ================  ================
Mode    SS                TT                FF
======  ================  ================  ================
full    +6.7 / +32.5      +65.8 / +36.3     +60.4 / +23.5
half    +6.7 / +32.5      +35.8 / +36.3     +30.4 / +23.5
shift   +4209.9 / +11.4   +4341.4 / +8.1    +4408.0 / +2.0
======  ================  ================  ================

The worst setup path runs from ``rxf_pop`` into the FIFO's output register,
and the worst hold from ``scan_in[6]`` into a skid flop in shift at FF.

t21: the top's sign-off again, release and hand-off
---------------------------------------------------

The clone took ``332a9de``, and ``signoff run signoff/blansko_er.toml -j 8
--record`` (the recipe of ``make signoff-blansko_er``) ran on t20's build,
with c12's verdict in place. SIGNOFF PASS, 29 checks, 28 minutes.

t21's sign-off slack in ps, setup / hold (estimates, since the top reads the
SRAM's typical view):

======  ================  ================  ================
Mode    SS                TT                FF
======  ================  ================  ================
full    +12.1 / +15.5     +51.4 / +34.0     +48.2 / +22.8
half    +12.1 / +15.5     +21.4 / +34.0     +18.2 / +22.8
shift   +3949.0 / +41.4   +4184.7 / +36.8   +4316.6 / +24.1
======  ================  ================  ================

The other figures of c12 and t21:

===========================  ================================================
Check                        Result
===========================  ================================================
``blansko_er`` sign-off      135.6 mW on the workload; IR 0.91% (VDD) and
                             0.89% (VSS) at an SRAM clock buffer (estimates);
                             393,763 um of wire, 0 router violations
``er_channel`` sign-off      12.68 mW; IR 0.33% (VDD), 0.38% (VSS)
SLVT ECO, hold ECO           260 swaps; no slew buffer, 41 cells added,
                             82 nets routed again, 0 router violations
flat timing                  setup +15.7 ps (full and half, SS); hold
                             +23.5 ps (full and half, FF), +6.7 ps (shift,
                             FF); TNS 0 in every mode and corner
``core_clk`` over both       38.5 ps at SS, 32.7 ps at FF; insertion
levels                       362.4 ps (SS)
cells, SLVT share            21,932 (22.0%) and 43,292 (8.3%)
===========================  ================================================

The excerpts are in ``runs/excerpts/t21_*``, and ``make picture-er_channel
picture-blansko_er`` drew the pictures in ``doc/images``.

.. image:: ../doc/images/blansko_er_routed.png

.. image:: ../doc/images/er_channel_routed.png

On the same clone ``make -j2 release`` gave SIGNOFF PASS for both levels with
``--release`` (``er_channel`` 28 checks, ``blansko_er`` 30 checks, ``record``
included; 29 minutes), and ``make handoff`` passed (5 minutes). Its pin check
passed both LEFs and failed the pin file with two seam pins swapped::

    PASS lef pins: 324 pins of er_channel.lef in the order of er_channel.pins (north 139, south 167, west 10, east 8)
    PASS lef pins: 1819 pins of blansko_er.lef in the order of blansko_er.pins (north 556, south 671, west 296, east 296)
    PASS check_lef_pins swapped pins: FAIL lef pins: north (so_data[0] to so_data[63]): after so_data[31] the pin file has so_head, the LEF has so_valid

The hand-off's manifests show that it read the final databases and GDS files,
and the partition's views, that c12 and t21 signed off (the same SHA-256). The file sizes are
in the README's *Release 1.1*.

c13 and t22: a second build in one make
---------------------------------------

A third clone of ``332a9de`` with an empty ``build/`` ran one ``make -j3
signoff`` in 79 minutes, exit status 0. The partition's sign-off ran while the
top was built, and the top's after it:

* c13, ``er_channel``: SIGNOFF PASS, 27 checks.
* t22, ``blansko_er``: SIGNOFF PASS, 29 checks.

Every own script passed again. The final databases, DEFs and netlists of both
levels are the same, byte for byte, as c12's and t20's. The GDS files compare
equal under ``strmcmp`` (which fails on the partition's GDS against the
top's), and the SPEFs differ only in their ``*DATE`` line. The sign-off slack,
flat timing, clock report and layout figures are the same as in c12 and t21.
The release runs and the hand-off were not repeated on this clone.
