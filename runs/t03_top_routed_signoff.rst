t03: the top on the signed-off partition, and its first whole sign-off run
=========================================================================

``make finish-blansko_er`` on commit ``adf64f2`` with the views of the
signed-off partition (c05), then ``signoff run signoff/blansko_er.toml
--out build/signoff/blansko_er`` on commit ``1dee589``, whose only change
is the top's shift constraints, and our reports (``make flat-timing
clock-report layout-figures``) on both levels' final netlists and SPEFs.

======================================  ===================================
Stage                                   Result
======================================  ===================================
clock trees and repair (177 s)          setup -1.5 ps, hold +4.1 ps (full, SS and FF together)
global route and repair (377 s)         0 overflow; setup -23.8 ps, hold -22.2 ps (SS and FF together)
detailed route (2,253 s, 8 threads)     0 router violations
======================================  ===================================

The flow's half-rate and global-route hold figures are two-corner readings
with generated clocks at the partitions' pins; sign-off, one corner at a
time, reads the same paths as met.

The run took 56 minutes on 12 cores and ended::

    SIGNOFF FAIL blansko_er (not signed off): 23 passed; failed: crossings, ir, parasitics, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Checks:

* PASS: lock, size, design, structure, equiv, placement, corners, grid, lvs.
* FAIL crossings: 57 crossings at the scan ports in full and half, and
  ``core_rst_n`` into the partitions' pins.
* FAIL parasitics: 556 nets without parasitics, the port nets whose top pin
  lies on its partition pin.
* FAIL electrical: 656 ports with no buffer; slew 0.3355 ns on 5 pins.
* FAIL slack: see below.
* PASS: bench (21 items), coverage (99.2% of lines, 98.7% of branches),
  routing, power (132.3 mW on the workload, an estimate on the SRAMs'
  typical model), gatesim (24 runs on the synthesized and final netlists),
  macros, constrained, sdc, exceptions, rtl, mutants (100% and 95.0% in
  control), drc (0 violations), levels (the partition's c05 run on the same
  GDS and RTL), goals.
* ERROR record: no row for the top in ``runs/signoff.csv``.
* FAIL clocks: clock slew 75.6 ps at TT against 60 on 68 pins of one leaf in
  ``u_iq1``.
* FAIL ir: static drop 9.39% on VDD and 9.29% on VSS against 1%, worst in the
  band at (156.5, 44.6) um, with each rail fed at its 48 M7 pin shapes. The
  top's grid ends on M7, and the band's cells sit far from its feeds.

Slack at sign-off, in ns (the partitions by their Liberty views)::

    full   SS  setup -0.0056  hold -0.0037   TT  +0.0591 / -0.0121   FF  +0.0534 / -0.0179
    half   SS  setup -0.0356  hold -0.0037   TT  +0.0291 / -0.0121   FF  +0.0234 / -0.0179
    shift  SS  setup +4.0050  hold +0.0199   TT  +4.2221 / +0.0091   FF  +4.3468 / -0.0024

Every miss is at a scan port in the functional modes (``scan_in`` into a
partition's ``scan_in``, a partition's ``scan_out`` to ``scan_out``), whose
nets the flow held unbuffered along with the seam, apart from 2.4 ps of hold
inside ``u_top_node`` in shift at FF. The crossbar paths out of the
partitions that missed by 44 ps in t02 meet.

Flat timing across both levels (``runs/excerpts/t03_flat_timing.txt``),
both netlists with each level's SPEF:

=====  ======  ===========  ==========
Mode   Corner  setup WNS    hold WNS
=====  ======  ===========  ==========
full   SS      -97.2 ps     -21.0 ps
full   FF      +61.0 ps     -8.3 ps
half   SS      -97.2 ps     -21.0 ps
half   FF      +31.0 ps     -8.3 ps
shift  SS      +4,021.6 ps  -3.8 ps
shift  FF      +4,347.1 ps  -10.0 ps
=====  ======  ===========  ==========

The setup misses run from ``scan_in`` into the partitions' receive-side chain
heads, a crossing to ``rx_clkN`` that the flat constraints do not list; the
hold misses are input ports (``pt_in`` at SS, ``mi2_flit`` at FF, seam and
scan inputs in shift), whose budgets follow the mean clock arrival over both
levels. No path inside either level misses. 836 seam nets abut their
partition pins and have no top wire; they are counted apart.

Clock report over both levels (``runs/excerpts/t03_clock_report.txt``), SS:

===========================================  ==========  ========  ======
Item                                         Measured    Target    State
===========================================  ==========  ========  ======
``core_clk`` insertion, both levels          427 ps      600 ps    met
``core_clk`` skew, both levels               248 ps      100 ps    missed
``core_clk`` to each partition pin           142-171 ps  330 ps    met
``core_clk`` inside a partition              166-181 ps  250 ps    met
``tx_clkN`` from the pin, full rate          222-236 ps  420 ps    met
``tx_clkN`` from the pin, half rate          288-294 ps  420 ps    met
seam flops of a partition, spread            4.1 ps      10 ps     met
``rx_clkN`` insertion, skew                  139 / 21    350 / 80  met
===========================================  ==========  ========  ======

At FF the ``core_clk`` skew over both levels is 150 ps. Its sinks run from
179 to 427 ps at SS; which sinks sit at each end was not traced in this run. The seam data switch 26 to 39 ps
before the forwarded clock's falling edge at SS, and 2 to 11 ps before it at
FF, inside the window.

Layout (``runs/excerpts/t03_layout_figures.txt``): top die 256.6 x 177.1 um,
core 254.4 x 175.0 um, 68.1% of the core under cells and macros, SLVT 9.0%;
partition 63.9%, SLVT 22.1% of its cells.
