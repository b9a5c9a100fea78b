Blansko-ER integration
======================

This page is for the team that places ``blansko_er`` in the chip. It gives the
block's outline, pins, supply, clocks, port timing, the sequences that software
follows, test access and what is still open. Ports and registers are defined in
the *Blansko-ER interface* and behaviour in the *Blansko-ER specification*.
Figures of both levels come from the build of release 1.1: run c12 (the
partition) and runs t20 and t21 (the top's build and its sign-off), on the flow
of commit ``332a9de``. That design has the escape ring's lock. The current RTL
fixes it with the stop counted in places, which adds the partition pin
``rxf_done`` and changes the seam's stop rules; the pins, the seam rules and
the open items below are those of the current RTL. The
layout of the current RTL is that of runs c21 and t30, from one
``make signoff`` on commit ``fa7811f`` (SIGNOFF PASS at both levels). The figures
below are those of release 1.1 unless a run is named. Figures marked *estimate*
rest on the SRAM's typical-only model (see *Estimates* below).

.. contents::
   :local:
   :depth: 1

Views
-----

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/blansko_er`` and ``build/handoff/er_channel``, with a
manifest that gives each file's size and SHA-256.

=============================  ===================================================================
File                           Content
=============================  ===================================================================
``LEVEL.gds``                  the final stream, the top's with the partition's in it
``LEVEL.lef``                  abstract, with every occupied layer blocked over the whole outline
``LEVEL.v``                    the final gate-level netlist, with scan stitched
``LEVEL.spef``                 parasitics of the final routing
``LEVEL_SS.lib`` and so on     timing model at SS, TT and FF, each from a session of its own
``LEVEL_full.sdc`` and so on   the constraints of full rate, half rate and shift as the flow reads
                               them on the final database, in ps and fF
=============================  ===================================================================

ASAP7 has one set of extraction rules, so the one SPEF holds for all three
corners. The kit's SRAM has no layout, so its cells in the top's stream are
empty. The timing models are full rate only. In them ``tx_clkN`` has one
negative-unate arc from ``core_clk``, and the seam outputs are clocked by
``core_clk`` at the pins. Half rate and shift are to be timed on the netlist
with the SPEF and the mode's SDC. The SDCs give port budgets against a
reference register pin of the netlist, so they serve the netlist and not the
model. The top's model and SDCs read the partition's views of run c12.

Outline
-------

Lengths are in um. The origin is the lower left corner of the die.

==============  ==================  ==================
Item            ``blansko_er``      ``er_channel``
==============  ==================  ==================
die             256.608 x 179.550   54.000 x 108.000
core            254.45 x 177.39     51.84 x 105.84
utilization     68.6% with macros   64.0%
standard cells  43,292              21,932
signal layers   M2 to M7            M2 to M6
==============  ==================  ==================

The top holds the four partitions and eight SRAMs (``fakeregfile_128x64``,
8.36 x 33.6 um) at these places:

===============================  =====================  ===========
Instance                         Lower left corner      Orientation
===============================  =====================  ===========
``u_ch0`` to ``u_ch3``           x 2.16, 68.16, 134.16  N
                                 and 200.16, y 69.12
``u_iq0`` to ``u_iq3`` SRAMs     x 13.77, 79.76,        FN
                                 145.80 and 211.79,
                                 y 17.28
``u_eq0`` to ``u_eq3`` SRAMs     x 36.18, 102.17,       N
                                 168.21 and 234.20,
                                 y 17.28
===============================  =====================  ===========

Each partition's top edge is 2.43 um below the die's north edge, five rows
below the core's edge. Four of those rows hold the seam port buffers (one
``BUFx2_ASAP7_75t_R`` under each seam pin but ``rx_clkN``), and the row on the
partition's edge stays empty. The abstracts block M1 to M7 (the partition's
M1 to M6) over the whole outline, so the chip's wires pass above M7.

Pins
----

All signal pins stand on the die edge, 0.2 um deep. The order along each
edge is that of the committed pin-order files, west to east or south to
north, and ``make handoff`` checks the abstract LEF against them. The spans
below are the centres of the first and last pin of each group in the LEFs
that ``make handoff`` wrote from t21 and c12.

Top
~~~

=====  =====  =================  ================================================================
Edge   Layer  Span (um)          Ports in order
=====  =====  =================  ================================================================
north  M5     3.95 to 252.35     for N = 0 to 3, each directly above partition N's pin:
                                 ``soN_data[0:31]``, ``soN_valid``, ``soN_head``, ``tx_clkN``,
                                 ``soN_tail``, ``soN_stop``, ``soN_data[32:63]``, then
                                 ``siN_data[0:31]``, ``siN_valid``, ``siN_head``, ``rx_clkN``,
                                 ``siN_tail``, ``siN_stop``, ``siN_data[32:63]``, ``rx_rst_nN``
south  M5     3.37 to 23.63      ``mi0_flit[0:65]``, ``mi0_valid``, ``mi0_ready``
south  M5     23.96 to 34.33     ``scan_in[12:23]``, ``scan_out[12:23]``
south  M5     34.72 to 54.92     ``mo0_valid``, ``mo0_ready``, ``mo0_flit[0:65]``
south  M5     57.42 to 66.78     ``scan_in[0:11]``, ``scan_out[0:11]``
south  M5     69.37 to 120.92    mesh port 1 with ``scan_in[24:35]`` and ``scan_out[24:35]``
                                 between its inputs and outputs, as for port 0
south  M5     123.95 to 132.25   ``core_clk``, ``ring_clk``, ``scan_clk``, ``core_rst_n``,
                                 ``ring_rst_n``, ``test_mode``, ``scan_en``
south  M5     135.37 to 186.92   mesh port 2 with ``scan_in[36:47]`` and ``scan_out[36:47]``
south  M5     201.37 to 252.92   mesh port 3 with ``scan_in[48:59]`` and ``scan_out[48:59]``
west   M4     7.26 to 53.77      ``pt_in[0:287]``
west   M4     55.88 to 59.00     ``ring_in[0:7]``
east   M4     7.26 to 53.77      ``pt_out[0:287]``
east   M4     55.88 to 59.00     ``ring_out[0:7]``
=====  =====  =================  ================================================================

The north edge has 556 pins, the south 671, the west and east 296 each.

Partition
~~~~~~~~~

=====  =====  =================  ================================================================
Edge   Layer  Span (um)          Ports in order
=====  =====  =================  ================================================================
north  M5     1.79 to 25.21      ``so_data[0:31]``, ``so_valid``, ``so_head``, ``tx_clk``,
                                 ``so_tail``, ``so_stop``, ``so_data[32:63]``
north  M5     28.81 to 52.19     ``si_data[0:31]``, ``si_valid``, ``si_head``, ``rx_clk``,
                                 ``si_tail``, ``si_stop``, ``si_data[32:63]``, ``rx_rst_n``
south  M5     1.26 to 22.52      ``txf_flit[0:65]``, ``txf_valid``, ``esc_free[0:1]``
south  M5     22.81 to 31.16     ``core_clk``, ``core_rst_n``, ``scan_clk``, ``test_mode``,
                                 ``scan_en``, ``scan_in[0:11]``, ``scan_out[0:11]``
south  M5     31.45 to 52.76     ``rxf_valid``, ``rxf_reset``, ``rxf_pop``, ``rxf_done``,
                                 ``rxf_flit[0:65]``
west   M4     11.10 to 16.96     ``ring_clk``, ``ring_rst_n``, ``ring_in[0:7]``
east   M4     12.40 to 16.96     ``ring_out[0:7]``
=====  =====  =================  ================================================================

The partition has 139 pins on the north edge, 168 on the south, 10 on the
west and 8 on the east.

Every top port has a port buffer. Each seam port but ``rx_clkN`` reaches
its partition's pin through one ``BUFx2_ASAP7_75t_R`` in the seam rows, the
forwarded clock's beside its data, so that the window keeps its balance. The
seam clocks ``rx_clkN`` run from the pin to the partition with no cell, as
design review R12 asks, and the partition has a port buffer or a seam flop
behind each pin.

Supply
------

Both levels have one grid below M7, with M1 and M2 rails on every row and M5
and M6 straps in pairs every 5.4 um. The chip's grid meets the top's M7
straps.

=========  ======================  ===========================================  ================
Level      Supply pins             Straps                                       IR drop
=========  ======================  ===========================================  ================
top        ``VDD``, ``VSS`` on M7  47 straps a rail, 0.544 um wide, every       0.91% VDD,
                                   5.4 um, over the whole die height (143 pin   0.89% VSS
                                   shapes a rail)                               (t21, estimate)
partition  ``VDD``, ``VSS`` on M6  20 straps a rail, 0.288 um wide, every       0.38% (c12)
                                   5.4 um, across the partition's width
=========  ======================  ===========================================  ================

The 2% drop that the chip allows is shared out as 1% to each level, since
the drops of the two levels add. The top's worst drop is at an SRAM clock
buffer (``sram_clock_buffer_4``). Power on the bench workload is 135.6 mW at
the top, the partitions included (t21, estimate), and 12.7 mW in one partition
(c12).

Clocks
------

Latencies are from the clock's port, at SS with FF in brackets, from the flat
clock report of t21 (``make clock-report``), which reads the partitions'
netlists inside the top. Spread is the latest sink less the earliest.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Insertion
     - Spread
     - Target
   * - ``core_clk``
     - top pin, 1.0 GHz
     - 362.4 ps (219.3) at the latest sink, a register of the top's
       pass-through bus at both corners (estimate)
     - 38.5 ps (32.7) among registers over both levels, 324 to 362 ps (187
       to 219)
     - 600 ps, spread 100 ps
   * - ``core_clk`` at the partitions
     - the top's tree
     - 175.7 to 183.6 ps (96.8 to 110.3) to the partition pins, then 166.9
       to 169.8 ps (106.2 to 107.8) inside
     - 20.0 to 21.7 ps (12.1 to 14.0) among a partition's registers
     - 330 ps to the pin, 250 ps inside
   * - ``core_div2_N``
     - divider flop in partition N, half rate only
     - the dividers at 213 to 220 ps (120 to 133)
     -
     -
   * - ``tx_clkN``
     - forwarded by partition N from its transmit tree
     - 225.6 to 228.5 ps (140.7 to 142.4) from the partition pin at full
       rate and 290.8 to 292.1 ps (175.8 to 176.1) at half rate, with the
       port's edge 156.8 to 156.9 ps (74.4) after the seam flops
     - 22.1 to 23.7 ps (16.4 to 18.3) at full rate and 14.6 ps (12.2) at
       half rate, the seam flops within 4.4 ps (4.8)
     - 420 ps, spread 80 ps, seam flops 10 ps
   * - ``rx_clkN``
     - seam pin, from the far die
     - 158.4 to 158.7 ps (99.5 to 99.7)
     - 20.6 to 20.7 ps (14.0 to 14.1)
     - 350 ps, spread 80 ps
   * - ``ring_clk``
     - top pin, 100 MHz
     - 206 to 292 ps (115 to 172)
     - 85.2 ps (57.1)
     -
   * - ``scan_clk``
     - top pin, 100 MHz, shift only
     - 274 to 452 ps (149 to 280)
     - 177.9 ps (131.1)
     -

The dividers sit early on purpose: they start the transmit trees, which must
reach the seam within 420 ps of the partition pin at half rate too. Their own
paths meet timing at sign-off.

Every level muxes each clock it receives with ``scan_clk`` under
``test_mode``. The seam clocks ``rx_clkN`` pass the top with no cell to the
partition's entry mux.

Seam timing
-----------

The seam is timed at the top's pins against the clock that travels with the
data, at full rate (1.0 ns) and half rate (2.0 ns).

.. list-table::
   :header-rows: 1

   * - Item
     - Full rate
     - Half rate
   * - ``siN_*`` valid around each rising edge of ``rx_clkN``, which the far
       die must meet
     - 350 ps before to 350 ps after
     - 850 ps before to 850 ps after
   * - ``soN_*`` switch around each falling edge of ``tx_clkN``, which we meet
     - within 100 ps
     - within 100 ps
   * - ``soN_*`` as built against the falling edge (t21 clock report)
     - 19.0 to 32.8 ps before it at SS; 9.0 ps before to 1.1 ps after it at FF
     - the same
   * - window left for the far die's capture on the rising edge of
       ``tx_clkN``
     - 400 ps setup, 400 ps hold
     - 900 ps setup, 900 ps hold

At sign-off the least margin of the outputs against their window is +18.2 ps
of setup (half rate, FF) and +15.5 ps of hold (full and half rate, SS) at the
top's pins (t21), and +30.4 ps of setup (half rate, FF) and +30.1 ps of hold
(shift, FF) at the partition's pins (c12).

The far die must capture ``soN_*`` on the rising edge of ``tx_clkN`` at its
pins and keep the stop rules of the *Blansko-ER interface* page: packets cross
whole, the stop is read only ahead of a head, a head starts only on a low stop,
never more than two heads go out in any 11 cycles, and a second head within 11
cycles needs 6 low cycles. After the sender's clock restarts from a rate
switch, and after its reset, those 6 low cycles count only from 11 cycles after
the rate switch's forced stop or the reset ends, and until then at most one
head goes out in any 11 cycles. We count each receive path in four places of
one maximum packet and hold ``soN_stop`` low with two or more free, high with
none, and with one free give a 2-cycle pulse after 11 cycles high. After
``siN_stop`` rises at our pins, the rest of a started packet still leaves (up
to 8 flits; the bench saw at most 11 flits in all, heads sent before the stop
reached our transmitter included). During a rate switch ``tx_clkN`` pauses for
up to 5.5 ns, with ``soN_stop`` high around the pause, and no phase is shorter
than 500 ps. In ``test_mode`` ``tx_clkN`` is held low.

Port budgets
------------

The budgets count from the mean arrival of the port's clock at our registers in
the built tree. The SDCs name a register whose clock arrives nearest that mean
at every corner as the reference pin. The chip's driver or receiver takes the
stated share of the clock period and we take the rest, less 3% setup
uncertainty and 8 ps for hold. The SDC drives every input with a
``BUFx4_ASAP7_75t_R`` and loads every output with 4 fF, and the seam outputs
with 10 fF.

==================================  ============  =====================================  ===========
Ports                               Clock         Chip's share of the period             Least delay
==================================  ============  =====================================  ===========
mesh inputs ``miP_flit``,           ``core_clk``  400 ps (40%)                           0
``miP_valid``, ``moP_ready``
mesh outputs ``miP_ready``,         ``core_clk``  400 ps (40%)                           0
``moP_flit``, ``moP_valid``
``pt_in``, ``pt_out``               ``core_clk``  500 ps (50%)                           0
``ring_in``, ``ring_out``           ``ring_clk``  5 ns (50%)                             0
``scan_out`` at full and half rate  ``core_clk``  500 ps (50%)                           0
``scan_in`` at full and half rate   none          static, bound by 1 ns, no hold check
``core_rst_n``, ``ring_rst_n``,     none          asynchronous, bound by 1 ns to the
``rx_rst_nN``                                     first synchronizer stage, no hold
every port in shift                 ``scan_clk``  5 ns (50%)                             0
==================================  ============  =====================================  ===========

Sign-off met every budget at SS, TT and FF in every mode (t21, estimate), and
so did the timing across both levels read flat, at SS and FF (setup +15.7 ps,
hold +6.7 ps at worst).

Reset and rate switch
---------------------

Every reset is low-active and is synchronized inside the block in each domain
that it acts in. Software brings the bridge up in this order.

#. Hold ``test_mode`` and ``scan_en`` low, and run ``core_clk``,
   ``ring_clk`` and every ``rx_clkN``.
#. Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles, and
   ``ring_rst_n`` and each ``rx_rst_nN`` for at least 8 cycles of their
   clocks, then release them. The receive side of each channel leaves reset
   only after its core side.
#. After the release every channel runs at full rate and sends 8 pad flits
   first. Every configuration register reads 0.
#. Over the register ring, write the route tables (0x00 to 0x1F), the input
   classes (0x20 to 0x27) and the seam register (0x28) of the top node. Send
   each frame only after the previous one has come back.
#. Mesh traffic may start. An input that carries continuing packets must be
   configured as through and must carry nothing else. Between an ejection
   port and such an input, the die's mesh keeps the place rule of the
   *Blansko-ER interface*, section *Mesh ports*.

A rate switch of channel ``N`` is one write to its node (hop ``N + 1``).

#. Write the control register (0x00) with bit 0 at 1 for half rate or 0 for
   full rate.
#. Read the status register (0x01) until bit 1 (switch in progress) is 0.
   Bit 0 then shows the new rate.

Traffic may run through the switch, and no flit is lost. The channel's
hardware raises ``soN_stop``, closes the running clock gate, waits, opens the
other and releases the stop, as the *Blansko-ER specification* describes
under *Rates and the rate switch*. A core reset returns every channel to full
rate through the same sequence. ``rx_rst_nN`` alone resets channel ``N``'s
receive path and leaves the rest of the bridge running.

Test
----

``test_mode`` is static. In it every clock is ``scan_clk`` (10 ns),
``soN_valid`` is low, ``soN_stop`` high and ``tx_clkN`` low, so shifting sends
no flit and no clock to the far die. ``scan_en`` selects shift.

====================  =================  ================================================
Chains                ``scan_in`` bits   Length
====================  =================  ================================================
top, 12 chains        11:0               425 or 426 flops, one lockup latch
channel ``n``, 12     12+12n to 23+12n   393 or 394 flops, three lockup latches in all
chains each
====================  =================  ================================================

``scan_out`` uses the same bits. No chain is longer than 500 flops or crosses
a partition. The flow stitches the chains after global placement. Each
clock tree's flops stay together, and they are walked in bands of a few rows,
east and west in turn, and cut into 12 chains of equal length in that order.
In the partition the trees follow as ``rx_clk``, transmit, ``core_clk`` and
``ring_clk``, so that every change of tree is a crossing that the constraints
bound or a synchronous pair. A lockup latch sits where a chain passes from one
tree to the next. The top's trees are ``core_clk`` and ``ring_clk``, with the
lockup latch in chain 11. A shift simulation through all 60 chains of the
final netlists passes with the seam quiet (t21). Shift timing at sign-off has
setup +3,949.0 ps at SS and hold +24.1 ps at FF (t21, estimate).

Estimates
---------

The SRAM (``fakeregfile_128x64``) has a typical view only, which the top reads
at every corner with 10% derates each way. The figures that rest on it are
estimates. They are the top's slack in every mode, which covers the paths to
and from the SRAMs, the ``core_clk`` insertion and spread, which take in
the SRAM clock pins, and the top's power and IR drop. The seam figures and
the partition's figures do not rest on it, since no SRAM lies on their paths
and the partition has none.

Open items
----------

================================  =========================================================================
Item                              State
================================  =========================================================================
hold ECO and setup                The routed hold ECO repairs shift hold and times setup in shift alone.
                                  On t29 two of its buffers cost full-rate setup (-19.8 ps at sign-off).
                                  The top now takes a second round of SLVT swaps after it, which met
                                  setup in t30; a larger loss than Vt swaps can mend would need another
                                  remedy. See ``runs/t29_t30_top_signoff.rst``.
escape ring with receive paths    Fixed in this RTL by the place rule (see the *Protocol models* page).
                                  Rings of two bridges drain at full, half and mixed rates, with mixed
                                  lengths and with one clock 0.2% slow, and one top looped on itself
                                  drains through a mesh path that keeps places and across rate switches.
                                  Not covered: resets during ring traffic, and rings of more than three
                                  bridges.
                                  One-flit streams across the seam run at 166 flits per 1000 cycles.
mutant 101 of the top             It survives the sign-off run, whose own proof times out. ``make
                                  mutant-proof`` proves that it changes no output of its module.
repeatability                     Builds repeat at the flow's pinned thread count since commit
                                  ``8863c47`` put lists of database handles in name order. Three builds
                                  of that flow (c12 and t20, a second clone, and c13 and t22 from an
                                  empty ``build/`` on ``332a9de``) gave the same databases, DEFs and
                                  netlists at both levels; GDS and SPEF differ only in their dates. The
                                  partition's SS timing view held the same arcs in another order.
                                  c22, built from an empty ``build/`` on a new machine, gave c21's
                                  sign-off figures. The top's routing on the constraints of
                                  ``746568b`` (t31) came out at -22.6 ps where t29 had -25.6 ps on the
                                  same global route figures; whether the changed shift constraints or
                                  the router made the difference was not traced.
shift hold at ``scan_in``         The thinnest margin of the design is shift hold at FF from the
                                  partition's ``scan_in`` pins into its skid buffer, +2.0 ps at the
                                  partition's sign-off (c12) and +6.7 ps flat (t21). Both meet; a
                                  tester's scan-in timing should keep to the SDC's budget.
routed hold ECO                   On t14's database the ECO's detailed route ended with 28 violations in
                                  each of four tries, and the stage failed as it is written to. t31 met
                                  it again with 124 violations beside clusters of new cells under the
                                  partitions' ``rxf_*`` pins, which neither a wider rip-up nor a reroute
                                  of every signal net cleared. The top's hold ECO now keeps its new
                                  cells 4 sites from their neighbours, and t32 routed with 0
                                  violations in its first try. The partition keeps the usual padding.
                                  See ``runs/c22_t31_t32_uncertainty.rst``.
================================  =========================================================================
