Blansko-ER specification
========================

Blansko-ER is the die-edge mesh bridge of the wafer-scale processor. It joins
the on-die mesh to one reticle seam. Four channels cross the seam, each a
64-bit flit link in both directions with a forwarded clock and a stop wire, and
four valid/ready mesh ports face the die. Each channel is a hardened partition,
``er_channel``, placed four times (``u_ch0`` to ``u_ch3``, west to east) in the
top, ``blansko_er``. The top holds eight SRAM queues, routing, allocation, an
8x8 flit crossbar and the register ring's first node. The kit is ASAP7 and the
core clock runs at 1.0 GHz at SS, 0.63 V, 100 C.

The reference document is "Pipelining Router Design Improves Parallel System
Performance" (Carrión, Gregorio, Beivide). We follow its Section II for the
deterministic bubble algorithm (dimension-order routing, virtual cut-through,
and the two-packet restriction on injection and dimension change) and its
Section II.A for an input port that takes flits without acknowledgement and
keeps room for those in flight. Port and register tables are in
:doc:`interface`.

.. contents::
   :local:
   :depth: 1

Flits and packets
-----------------

A flit is 64 data bits with a head and a tail marker. On a mesh port the three
travel together as ``flit[65:0]``: ``flit[63:0]`` is the data, ``flit[64]`` the
head marker and ``flit[65]`` the tail marker. On the seam they travel as
``data``, ``head`` and ``tail`` beside ``valid``.

A packet is one flit or nine. The head flit carries the routing fields:

========  ==========  ====================================================
Bits      Field       Meaning
========  ==========  ====================================================
4:0       ``dx``      signed offset to the destination die in X
9:5       ``dy``      signed offset to the destination die in Y
10        ``len``     0 for a one-flit packet, 1 for a nine-flit packet
12:11     ``ep``      endpoint: the mesh port that a local packet leaves by
63:13     payload
========  ==========  ====================================================

Body flits carry 64 bits of payload.

Framing
~~~~~~~

Every point that stores or switches flits frames packets by the length in the
head, never by the markers. An input is idle until it sees a flit with the head
marker. It then counts ``1`` or ``9`` flits from that head, and the last counted
flit is the tail. The markers that arrive are only compared:

* a flit without a head marker at an idle input is dropped and counted
  (headless counter of that input);
* a head marker on a counted body flit, or a tail marker that disagrees with
  the count, is counted (marker counter of that input), and the flit is still
  carried as a body or tail flit by the count. A flit counts once, whatever
  markers are wrong.

The top rewrites both markers on the crossbar output, so that every flit that
leaves the bridge carries the head on the first and the tail on the last
counted flit. The queues store only the 64 data bits and reframe on reading.

For example, a nine-flit packet whose ``len`` bit is corrupted to 0 leaves as a
one-flit packet, and its eight remaining flits arrive at an idle input without
a head marker, are dropped and add 8 to the headless counter. A packet sent
without its tail marker is delivered intact and adds 1 to the marker counter.
On a seam input the partition's capture stage frames in the same way and drops
flits outside a packet before they take room in the receive path, so the
headless counters of inputs 0 to 3 do not count them.

Routing
-------

The eight crossbar inputs are the four receive paths (input ``n`` is channel
``n``) and the four injection queues (input ``4+p`` is mesh port ``p``). The
eight outputs are the four escape-ring stages (output ``n`` transmits on
channel ``n``) and the four ejection queues (output ``4+p`` is mesh port
``p``).

Routing is dimension order, X first, as in Section II of the reference
document. A head's direction is

* X+ if ``dx > 0``, else X- if ``dx < 0``,
* else Y+ if ``dy > 0``, else Y- if ``dy < 0``,
* else local.

Each input has a table of four entries, one for each of X+, X-, Y+ and Y-,
holding an output number (0 to 7). A local head goes to output ``4 + ep``. The
tables are written over the register ring, so any input can reach any output.

The bridge steps the offset of its own dimension when a head leaves across the
seam. The seam register gives the dimension and the sign of the seam. A head
sent to an output 0 to 3 of a bridge whose seam is X+ leaves with ``dx - 1``
(X- with ``dx + 1``, and Y+ and Y- alike on ``dy``). Offsets wrap in five bits;
a table that sends a head the wrong way is a configuration error and is not
detected.

Input classes
~~~~~~~~~~~~~

Each input has a class register. It sets how many free places a head from
that input needs at a transmit output and at an ejection output:

=========  ====  ================================================  ======
Class      Code  Use                                               Places
=========  ====  ================================================  ======
local      0     packets entering the escape ring from the die     2
through    1     packets staying in their dimension                1
turn       2     packets changing dimension                        2
=========  ====  ================================================  ======

Code 3 behaves as turn.

Continuing packets (those that already travel on the ring through this die)
must reach the bridge on mesh inputs of their own, configured as through, and
never share a mesh input with entering or turning packets. A shared input
either lets an entering packet take the ring's last free place, or makes a
continuing packet wait for two places where only one is left, and either can
lock the ring. The testbench keeps this rule, and it is a rule of
:doc:`interface` for the die's mesh.

Allocation and the bubble rule
------------------------------

Each output has a round-robin arbiter over the eight inputs. An input requests
the output that its head routes to. A grant holds the output for the packet's
length (virtual cut-through) and is given only when the whole packet fits
ahead:

* at an ejection output, when the queue has one free place for a through head
  or two for a local or turning head, the test of a transmit output applied to
  the queue's places (see *Queues*);
* at a transmit output, by the bubble test below.

The arbiter chooses among the heads that pass these tests, so a head that
does not fit never blocks the output for another.

A receive input takes the head from ``rxf_flit`` into a one-flit hold register
when it cannot be granted at once, so the partition's FIFO keeps moving, and the
head's route is fixed when it arrives. An injection queue looks the route up
as a head enters its prefetch buffer. After reset the priority of every arbiter
starts at input 0.

The grant, the crossbar select and the crossbar output register are one cycle:
the head in an input's register at edge ``t`` is in the crossbar output
register at edge ``t+1``, and the output takes one flit per cycle from its
input until the count ends. The next packet can be granted in the cycle after
the tail, so an output carries back-to-back packets at one flit per cycle. The
priority pointer moves to the input after the one granted.

Bubble test
~~~~~~~~~~~

The escape-ring stage in each partition has three places, each of one maximum
packet (9 flits). A packet of either length takes one place from the edge that
writes its head until the edge after the one that reads its tail. The
partition reports its free places on ``esc_free[1:0]`` (0 to 3), a register
updated at the edge that writes a head. A head in the crossbar output register
for that partition has been granted but not yet written, so the top uses::

    available = esc_free - (crossbar output register of output n holds a head)

A through head is eligible when ``available >= 1``, a local or turning head when
``available >= 2``. Counting in places and not in flits matters: counted in
flits, one-flit packets split the free space into pieces smaller than a
maximum packet, and a two-stage ring with mixed lengths locks with 16 flits
free (plan review R2).

The third place covers the grant loop. When the tail of packet ``k`` leaves the
crossbar, packet ``k-1`` has already been read out of the stage, because the
transmit stage reads each flit about two cycles after it is written and
``esc_free`` follows one cycle later. Packet ``k`` alone then holds a place, so
two are free and an entering or turning packet ``k+1`` is granted in the next
cycle. Entering, turning and staying nine-flit streams therefore run at one flit
per cycle at full rate.

One-flit packets hold a place for about six cycles (grant, write, read, and the
registered count), so a stage passes about three through packets or two
entering packets per six cycles, that is about 0.5 and 0.33 flit per cycle.
Across the seam the stop rule caps them lower, at two heads in any 11 transmit
cycles (see *Stop*), which the testbench measures as 166 flits per 1000 cycles
for both.

Entering and turning heads
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream of through packets can hold a stage at zero or one free place for as
long as it lasts, since a through head needs only one. An entering or turning
head then never becomes eligible. To bound its wait, each transmit output
and each ejection output counts the cycles in which a two-place head requests
it without a grant. Through heads alone never start the count. After
32 such cycles the output withholds grants to through heads until a two-place
head is granted or 64 cycles have passed. The counter then restarts. A cycle
counts whether or not the output is busy, and the count restarts on a
two-place grant or when the withholding ends, and no cycle counts while
grants are withheld. The withholding is bounded in time, so it cannot lock the
ring. Within 64 cycles
the stage drains two packets unless the seam is stopped.

Partition data flow
-------------------

Receive path
~~~~~~~~~~~~

The capture stage registers the 68 seam inputs on ``rx_clk`` and frames the
valid flits by the length bit of each head. A valid flit that belongs to no
packet is dropped there, so a receive path holds only whole packets or the
front of one. That covers the pad flits after a far transmitter reset and any
flit before the first head after a reset of the receive path.

The skid buffer is a flip-flop FIFO of ``SKID_DEPTH`` entries on ``rx_clk``. A
captured flit bypasses it only while the skid is empty and the asynchronous
FIFO has room, so flits never pass each other (plan review R8).

The asynchronous FIFO has 8 entries, Gray-coded 4-bit pointers and two-flop
synchronizers. Its output register, on ``core_clk``, drives ``rxf_flit`` and
``rxf_valid``. The top pops the flit with ``rxf_pop`` in the cycle that it takes
it, and the output register loads the next entry at the same edge, so the
receive path delivers one flit per cycle.

Stop
~~~~

The stop counts the receive path in places, each room for one maximum packet.
The skid's 28 entries, the FIFO's 8 and the FIFO register hold 37 flits, so a
receive path has ``PLACES = (SKID_DEPTH + 9) / 9 = 4`` places. Packets cross
the seam whole, so that a place once taken is always filled and always freed,
whatever the stop does meanwhile.

A captured head takes a place at the next ``rx_clk`` edge. The top returns it
with ``rxf_done``, from a register, one cycle after it takes the packet's last
flit from the FIFO register or from its hold register, not when the flit
leaves the FIFO. A place returned
only when the next packet leaves would stay counted behind a front that waits
for a full stage, and the ring would lock. The partition counts the returns in
a 3-bit Gray counter on ``core_clk``, which crosses to ``rx_clk`` through a
two-flop synchronizer. The count takes a return about 4 ``rx_clk`` cycles after
the top took the tail (one ``core_clk`` cycle for ``rxf_done``, one for the
counter, and 2 or 3 ``rx_clk`` cycles through the synchronizer).

The skid registers a stop request on ``rx_clk`` from the count after each edge:

============  ===================================================================
Places taken  Stop request
============  ===================================================================
0 to 2        low
3             high; after 11 cycles high, low for exactly 2 cycles, then high for
              at least 11 cycles again
4             high
============  ===================================================================

The request is synchronized into our ``tx_clk`` domain (two flops) and launched
by the ``so_stop`` output flop among the other seam outputs, so it travels with
our forwarded clock.

The sender reads its synchronized stop only ahead of a head. It starts a head
only while that stop is low, and within 11 transmit cycles of its last head
only if the stop has also been low for 6 cycles. A started packet follows at
the rate the escape stage supplies it. The window is the time in which the
sender decides blind. After a head's launch the count and the request
take 1 receiver cycle, the receiver's synchronizer, ``so_stop`` and the capture
at the sender 4 more, and the sender's synchronizer 2 of its own cycles:

=================================  =====================================
Sender, receiver                   Sender cycles from launch to decision
=================================  =====================================
equal rates                        5, or 7 with both synchronizers late
full rate sender, half receiver    11
=================================  =====================================

A request that has been high for 11 cycles has therefore counted every head
sent on the earlier low level, and its pulse lets exactly one more head in. A
pulse of 2 cycles is the shortest that a half-rate receiver's synchronizer
always samples. The two crossings between the dies' clocks can widen it, and
the sender sees it as up to 5 low cycles, so 6 low cycles mean a steady low.
A 2-cycle pulse reached the sender as 3 low cycles with the dies' clocks 0.2%
apart (*Protocol models*, section *Finding: a widened pulse*). At most 4
packets are ever counted, so the receive path never holds more than 36 flits.

A rate switch stops ``tx_clk`` for up to 5.5 ns (plan review R5). The switch
first forces ``so_stop`` high at the output flop and waits until it has been
launched. The places already counted cover every flit that can follow, so the
pause only delays the next head. The count and the pulse are timed in
``rx_clk`` cycles, which are the far transmitter's own and pause with it.

In the same way, the far receiver's stop request runs on our forwarded clock
and pauses with it. A pulse that meets our pause lasts the whole pause, and the
far synchronizer turns it into a low of several cycles that would otherwise
look steady. After ``tx_clk`` restarts, the sender therefore counts low cycles
of its synchronized stop toward the 6 for a second head only from 11 transmit
cycles after the forced stop ends, and until then it starts at most one head in
any 11 cycles. After its reset it does the same, counting from 11 transmit
cycles after the reset ends, since a core reset at half rate can pause
``tx_clk`` in the same way (see *Resets*).

Stopped links in a full ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a congested ring every receive path can count 3 or 4 places while one escape
stage holds the ring's last free place. A through packet takes it and its
receive path, after the top has taken its tail, returns a place. With 3 places
counted the receiver's pulse lets the upstream sender start exactly one packet,
so the free place moves upstream and the ring drains. The rules come from the
place model, and the register-level model and the ring simulation check them
(see :doc:`models`).

The cost is the rate of one-flit packets across the seam: at most two heads
in any 11 transmit cycles, whatever the stop, since the sender cannot tell how
many places are free. The bench measures two heads every 12 cycles, 166 flits
per 1000 cycles. Nine-flit streams keep one flit per cycle, with a head every
9 cycles.

Escape-ring stage and transmit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The escape-ring stage is a 27-flit circular buffer on ``core_clk``, written
from ``txf_flit`` and ``txf_valid`` one flit per cycle, with a count of packets
that holds it to three places. Its read side is on ``tx_clk``. Since ``tx_clk``
is ``core_clk`` or ``core_clk`` divided by two, the crossing is synchronous
and timed.

The transmit stage launches one flit per ``tx_clk`` cycle on the 68 seam output
flops while the stage holds a flit, and starts each head under the rules of
the stop section.
In a cycle without a flit, ``so_data``, ``so_head`` and ``so_tail`` are zero.
After its reset ends, the transmit stage first sends 8 pad flits (``valid``
high, ``head`` and ``tail`` low, data zero), each while the synchronized
``si_stop`` is low. A packet cut by our core reset is completed by them at the
far die, which drops the pads that belong to no packet, and the next packet is
delivered intact.

Rates and the rate switch
-------------------------

Each partition has a divider on ``core_clk`` (``core_div2``) and a glitch-free
rate mux made of two clock gates and an OR, one gate for ``core_clk`` and one
for ``core_div2``. The mux output is ``tx_clk_mux``. Behind it, a test mux
selects ``scan_clk`` in ``test_mode``, and the result clocks the transmit
domain and, inverted, is the forwarded ``tx_clk``.

The rate register selects full rate (0) or half rate (1). A change starts this
sequence on ``core_clk``:

#. force ``so_stop`` high and wait 3 ``tx_clk`` cycles (3 core cycles at full
   rate, 6 at half);
#. disable the running gate;
#. wait 4 core cycles (two cycles of ``core_div2``);
#. enable the other gate;
#. wait 3 cycles of the new ``tx_clk`` and release ``so_stop``.

Only one gate is ever enabled. The half-rate gate's enable changes only at core
edges where ``core_div2`` falls, found from a copy of the divider flop, so it
never races a rising ``core_div2`` at the gate. Every high and low phase of
``tx_clk`` is therefore at least 500 ps, the shortest phase of ``core_clk``,
and ``tx_clk`` pauses for at most 5.5 ns (full to half: the 4-cycle wait, up
to one cycle to meet a falling ``core_div2``, and the gate's half cycle). Flits in the escape stage wait and then continue at the new
rate, so none is lost or duplicated. The status register shows the selected
rate and the switch in progress.

Clocks
------

================  =======================================  ======  ======  =====
Clock (SDC name)  Source                                   full    half    shift
================  =======================================  ======  ======  =====
``core_clk``      top pin                                  1.0 ns  1.0 ns  off
``core_div2``     divider flop in each partition           off     2.0 ns  off
``tx_clk``        forwarded, generated on the output port  1.0 ns  2.0 ns  off
``tx_clk_mux``    rate mux output                          1.0 ns  2.0 ns  off
``rx_clk``        seam pin, asynchronous                   1.0 ns  2.0 ns  off
``ring_clk``      top pin, asynchronous                    10 ns   10 ns   off
``scan_clk``      top pin                                  unused  unused  10 ns
================  =======================================  ======  ======  =====

At the top the per-channel clocks are ``core_div2_N``, ``tx_clkN``,
``tx_clkN_mux`` and ``rx_clkN``. Every level muxes each clock it receives with
``scan_clk`` at its entry under ``test_mode``, except that the seam clocks pass
through the top without a cell to the partition, whose entry mux serves them
(plan review R12).

The 68 seam output flops sit on one leaf of the transmit tree, within 10 ps of
each other. The forwarded clock is taken from the same leaf through an
inverting clock cell sized to match the flops' clock-to-output and the output
buffers (about 145 ps), so the data switch at the forwarded clock's falling
edge and only that short path sees OCV. With 3% setup uncertainty the window
at the pins is +70 and -92 ps at full rate, and +40 and -92 ps at half rate
(plan review R7).

The clock trees as built are described under *As built*.

Crossings
~~~~~~~~~

======================================  ==================================
Crossing                                Scheme
======================================  ==================================
flits, ``rx_clk`` to ``core_clk``       asynchronous FIFO, Gray pointers
``si_stop``, ``rx_clk`` to ``tx_clk``   two-flop synchronizer
stop request, ``rx_clk`` to ``tx_clk``  two-flop synchronizer
receive-path resets, both ways          two-flop synchronizers
rate register, ``core_clk``             synchronous to ``tx_clk``, timed
escape stage, ``core_clk`` to           synchronous, timed
``tx_clk``
register ring, ``ring_clk`` to          four-phase request and acknowledge
``core_clk``                            with held address and data
======================================  ==================================

Resets
------

Every reset is low-active and synchronized in each domain that it acts in, so
it is asserted and released on that domain's clock edges. Each clock must run
while its resets are low, for at least 16 cycles of ``core_clk`` and 8 of
``rx_clk`` and ``ring_clk``.

``core_rst_n`` alone
    Resets the top's queues, arbiters, crossbar, pass-through control, the
    configuration registers and counters, and in each partition the escape
    stage, the core side of the receive path, the rate control and (on
    ``tx_clk``) the transmit stage. The receive side of each partition is
    reset too, through its own synchronizer. ``core_rst_n`` passes a two-flop
    synchronizer on ``core_clk``. ``miP_ready``, ``moP_valid`` and
    ``rxf_valid`` are low from the third rising edge of ``core_clk`` after
    ``core_rst_n`` falls, and a flit taken on a mesh input before then is lost
    with the reset. ``soN_valid`` is low and ``soN_stop`` high from the first
    ``tx_clk`` edge at or after that edge. While the core side is in reset,
    the escape stage's read side and the transmit stage treat the stage as
    empty and launch nothing, neither a flit nor a pad, so nothing appears
    on ``soN_valid`` until the 8 pads after the release. The rate control returns to full rate through the normal switch
    sequence, so ``tx_clk`` never has a short pulse (plan review R4). At half
    rate the half gate stays enabled for 12 core cycles of reset, by which time
    the transmit reset has held ``so_stop`` high for two ``tx_clk`` cycles. Its
    enable then drops at the next edge where ``core_div2`` falls, and the full
    gate is enabled once the half gate has been off for 2 cycles. A shorter
    reset leaves the rate at half, and the switch to full follows the release
    with the normal sequence. At full rate the full gate stays enabled and
    ``tx_clk`` does not pause. The divider is reset only while its gate is disabled. After the
    release the transmit stage sends its 8 pad flits, and like heads they wait
    while the synchronized ``si_stop`` is high.

``rx_rst_nN`` alone
    Resets the capture stage, the skid buffer, both FIFO pointers and the
    FIFO output register of channel ``N``, and holds ``soN_stop`` high. The
    captured ``si_stop`` and its synchronizer reset to 1, so our transmitter
    finishes the packet it has started and sends no head until a real sample
    of the far die's stop arrives. The place count and the return counter
    restart at zero. The receive side
    leaves reset only after the core side has left it. The partition raises
    ``rxf_reset`` on ``core_clk`` while its core side is in reset. If the top
    has granted a packet from that input and not yet counted its tail, it
    completes it with zero flits to its length, sets the tail on the last, and
    adds 1 to the input's completion counter; the zero flits follow one per
    cycle from the cycle after ``rxf_reset`` is first seen. A head held at the
    top and not yet granted is discarded, and the input makes no request while
    ``rxf_reset`` is high. The transmit side and the rest of the top are not
    affected (plan review R3).

``ring_rst_n`` alone
    Resets the ring's byte pipeline and request state in every node. The
    address, data and write registers of a request are not reset, so a
    request that the core side has already seen completes with its own
    address and data. Configuration is never changed otherwise (plan review
    R10).

A reset of the far die's transmitter cuts a packet on our receive path. Its 8
pad flits then complete the packet, and the pads beyond it are dropped at
capture, uncounted.

Register ring
-------------

The register ring is an 8-bit byte stream on ``ring_clk`` that enters the top on
the west (``ring_in``), passes the top's node (node 0), then channels 0 to 3
(nodes 1 to 4), and leaves on the east (``ring_out``). Each node delays the
stream by one ``ring_clk`` cycle.

A frame is three bytes: a header, a register address and a data byte. A byte
with bit 7 low outside a frame is idle.

=====  ========================================================
Bit    Header field
=====  ========================================================
7      1: start of frame
6      1: write, 0: read
5      done: set by the node that executed the frame
4:0    hop count: the node is this many nodes downstream
=====  ========================================================

A node passes a frame whose done bit is set unchanged. It passes a frame that
is not done and has a non-zero hop count with the hop count less one. It takes
a frame that is not done and has a hop count of zero: it executes it on
``core_clk``, and then sends the header with done set, the address, and the
data byte (the register's value for a read, the written value for a write).
While it holds a frame, a node sends 0x00 in place of every byte it receives,
until its reply. A frame whose hop count is larger than the number of nodes
leaves on ``ring_out`` not done.

Idle bytes pass a node unchanged. The handshake into ``core_clk`` is four-phase:
the node raises its request only while the acknowledge is low, and sends the
reply only after both have dropped again. The reply header is the request's
with done set and the hop count zero. A core reset while a request is high
executes the request once more after the reset.

The host sends a new frame only after the previous one has come back, so a
node never holds more than one frame. A write completes in about 10 ring
cycles plus the ring length.

Registers are 8 bits. Reads of unmapped addresses return 0 and writes to them
are ignored. The register map is in :doc:`interface`.

Queues
------

Each mesh port has an injection queue and an ejection queue, each one
``er_sram_128x64`` (a platform ``fakeregfile_128x64``, both ports on
``core_clk``) with 128 entries of 64 bits.

Both queues count their room in 14 places of one maximum packet (126 of their
128 entries), and a packet of one or nine flits takes one place. The queues
are stages of the escape ring wherever a ring runs through the die's mesh,
from an ejection port to the through input of another bridge. Counted in
flits, one-flit packets would split a queue's free space into pieces smaller
than a maximum packet, and such a ring would lock in the same way as the
two-stage ring of plan review R2. On that way the die's mesh must keep the
rule given in the *Blansko-ER interface*, section *Mesh ports*.

The injection queue accepts a flit when ``miP_valid`` and ``miP_ready`` are
both high. It takes a head only into a free place, so ``miP_ready`` is low
between packets while none is free, and the rest of a packet is always taken.
The place comes back when the crossbar takes the packet's tail. The queue
frames packets by the head's length, and presents a head to routing only once
the whole packet is stored, so that a granted packet never waits on the mesh.
A headless flit is dropped and counted one cycle after it is taken.

The ejection queue is written by the crossbar. Its output grants a head only
into a free place (see *Allocation and the bubble rule*), so it never
overflows, and the place comes back when the packet's tail leaves on
``moP_flit``. A small output buffer behind the SRAM's read latency keeps
``moP_valid`` up at one flit per cycle while ``moP_ready`` is high.

An SRAM read and write of one address on one edge returns the old word. The
queues never issue both, since an entry becomes readable only from the cycle
after its write.

Latency
-------

A head must reach its ejection-queue write within 9 core cycles of the seam
pins at full rate, without contention:

=====  ================================================================
Edge   Stage
=====  ================================================================
1      capture (``rx_clk``)
2      skid bypass and FIFO write
3, 4   write pointer synchronizer (``core_clk``)
5      one cycle of synchronizer phase
6      FIFO output register (``rxf_flit``)
7      route, grant and crossbar output register
8      ejection queue write register
9      SRAM write
=====  ================================================================

The head is then read at edge 10 and registered on ``moP_flit`` at edge 11.
At the mesh port this is 11 core cycles after the seam pins, plus at most one
for the phase of ``rx_clk``.

Pass-through
------------

A neighbour's 288-bit memory-fabric bus enters on ``pt_in`` on the west and
leaves on ``pt_out`` on the east, through two ``core_clk`` register stages, one
near each edge. It has no reset and no other function in the bridge.

Test
----

In ``test_mode`` every clock is ``scan_clk``, ``soN_valid`` is held low,
``soN_stop`` high and ``tx_clkN`` low, so that shifting never sends flits or a
clock to the far die (plan review R11). Scan chains hold at most 500 flops each and never cross a
partition. The partition has 12 chains (``scan_in[11:0]``) for its 4,723
flops, and the top 12 of its own for 5,108. The top's ``scan_in[59:0]`` carries
the top's chains on bits 11:0 and channel ``n``'s on bits ``12 + 12n`` to
``23 + 12n``.

Floorplan
---------

Each partition is a 2:1 rectangle, taller than wide, at 58% utilization. The
seam pins are on the north edge, with the transmit bundle and its forwarded
clock in one group and the 68 output flops clustered behind it. The core-side
pins are on the south edge and the ring pins on the west and east. Signals use
M1 to M6 and the supply pins are M6 straps.

The top places the four partitions flush with its core's north edge, west to
east, with 12 um channels, so that every seam pin of the top lies directly
above its partition pin, 1.08 um away at the die edge. That short M5 wire is
the top's part of each seam net: with the partitions on the die edge itself
(runs up to t03) the seam nets had no top wire, and sign-off's parasitics
check found 556 of them without parasitics. Below them a band of about 69 um holds the queues and the switch.
Partition ``n``'s injection SRAM (mirrored) and ejection SRAM stand upright in
its column with their pins facing the column's centre, its arbiter and
crossbar output between them, and its mesh port pins below. The crossbar
inputs run east and west along the band on M4 and M6, and the pass-through bus
beside them. Over the partitions only M7 is free for the top, which is
vertical, so no east-west top wire can cross a partition.

A cut through an inner SRAM column carries about 880 east-west wires (528
crossbar, 288 pass-through, about 60 requests and grants). The upright SRAMs
block M1 to M4 over 33.6 um, so a 60 um band gives about 550 M4 and 790 M6
tracks, a use of about 66%. That was too tight. With a band of 58.3 um the
first global route overflowed on 261 edges around the inner SRAM columns, where
the crossbar's inputs and outputs meet, and lost 160 ps to detours on the
crossbar paths (run g01). We raised the band to 69.1 um, a multiple of the
2.16 um grid that keeps the partitions' pins on the top's tracks. The same
route then overflowed on 6 edges and the crossbar paths missed by 22 ps before
repair (run g02).

The outlines as built are given under *As built*. The pin orders are
committed in ``flow/pins``.

Power grid
----------

Both levels share one grid below M7: M1 and M2 rails on every row, M5 straps
(0.12 um) and M6 straps (0.288 um) in pairs every 5.4 um. A partition's supply
pins are its M6 straps over their whole length. The top adds M7 straps of
0.544 um every 5.4 um, north to south across the die; over a partition they
meet its M6 straps through vias, and in the band they feed the top's own M6.
The top's supply pins are these M7 straps over their whole length, where the
processor's grid above meets them. The SRAMs' M4 supply pins meet M5 straps
every 2.7 um in a grid of their own. The 2% drop of the requirement is shared
out as 1% to each level, since their drops add.

In the runs up to t03 the top's pins were only the M7 straps' ends at the die
edge, 48 a rail, and the static drop reached 9.4% in the middle of the band.
Up to t04 the M7 straps were 10.8 um apart, and the drop on VSS reached 1.05%
at the SRAM clock buffers by ``u_iq0``.

Size
----

The plan estimates 21,000 cells per partition and 16,000 at the top plus the
SRAMs. ``SKID_DEPTH`` moves the partition's size most, about 300 cells an
entry at the first synthesis (14,626 cells at 16 entries, 16,571 at 22 and
18,372 at 28, in a Yosys count without scan). We set it to 28, the deepest
accepted. That brings the partition nearest its estimate, and with the FIFO
it gives the receive path four places, as the stop section needs.

The flow's synthesis gives 19,342 cells for the partition, 8% under its
estimate, and 26,072 for the top, 63% over. At the top the queues dominate:
the four injection queues (about 1,900 cells each, with their prefetch buffers
and route lookup) and four ejection queues (about 1,200 each) take about
12,500 cells, the crossbar about 3,300, the registers 1,300, and the arbiters,
receive inputs and pass-through the rest. The estimate left out the queues'
buffers around the SRAMs' read latency. Nothing was added or removed to move
either count.

As built
--------

This part describes the layouts as they stand, the partition of run c05
(commit ``b629e4c``), which signed off, and the top of run t07 (commit
``c4b10d9``). Figures of the top that rest on the SRAM's typical-only model
are estimates. The same layouts as the chip sees them are in the *Blansko-ER
integration*.

Floorplan as built
~~~~~~~~~~~~~~~~~~

==========================  ================================  ================================
Item                        Top (t07)                         Partition (c05)
==========================  ================================  ================================
die                         256.608 x 178.2 um                54.0 x 108.0 um
core                        254.45 x 176.04 um                51.84 x 105.84 um
utilization at placement    66.4% (t05, same placement)       58.6% after the scan swap
utilization as built        68.9% with macros                 63.9%
signal layers               M2 to M7                          M2 to M6
supply pins                 M7 straps, 47 a rail              M6 straps, 20 a rail
static drop                 0.84% VDD, 0.80% VSS (estimate)   0.38%
==========================  ================================  ================================

The four partitions stand unmirrored in a row from west to east, with their
lower left corners at x = 2.16, 68.16, 134.16 and 200.16 um and y = 69.12 um,
12 um apart. The band below the partitions is 69.12 um tall. In t07 their
north edges lay on the core's north edge, 1.08 um below the die's, and a
1.08 um M5 wire with no cell joined each seam port to its partition's pin.

From run t08 on, the partitions stand five rows lower, and the die is
179.55 um tall (46,074 um2). Each seam port but ``rx_clkN`` has a BUFx2 of the
top's own in the four upper rows, under its pin, so that every port that
switches meets a buffer. The forwarded clock's buffer is the same cell as its
data's and stands among them, so the output window keeps its balance. The row
on the partition's edge stays empty, since its lower rail would lie on the
partition's boundary. The halo had cut those rows over the partitions, so the
floorplan lays them again with taps, places the 552 buffers and blocks every
gap that they leave. ``rx_clkN`` still runs from its port to the partition's
pin with no cell.

In the column of mesh port ``P`` the injection SRAM ``u_iqP`` is mirrored about
its vertical axis and the ejection SRAM ``u_eqP`` is not. Both stand upright
(8.36 um wide, 33.6 um tall) at y = 17.28 um, 14 um apart, with their pins
facing each other, and the column's arbiter and crossbar output lie between
them. Column 0 has its SRAMs at x = 13.77 and 36.18 um, and each further
column is about 66 um to the east. Every top port but the seam ports has a
port buffer (344 input and 628 output buffers, t04).

In the partition the 68 seam output flops stand in a block of 7 by 10 places
around their centre behind the transmit pins, with their leaf buffer in the
middle of the block.

Clock structure as built
~~~~~~~~~~~~~~~~~~~~~~~~

The partition has four trees, on ``core_clk``, ``rx_clk``, ``ring_clk`` and
the transmit root behind the test mux, each behind its entry mux. The tree
builder uses BUFx4, BUFx8 and BUFx12f buffers in SLVT, with a BUFx16f at the
root. The divider and the full-rate gate hang on the root of the core tree, so
that the transmit tree keeps its 420 ps at half rate. The clock muxes, gates,
OR and divider are SLVT cells, since in RVT the transmit tree at half rate took
435 to 461 ps from the pin (c03). The 68 seam output flops share one leaf,
driven by a BUFx16f of their own at their centre. The forwarded clock leaves
that leaf through a delay cell (HB1xp67), the NOR that holds it low in test
mode and a BUFx4f port buffer, which moved the edge about 20 ps towards the
middle of the window. The seam outputs then kept 30 to 66 ps after the
forwarded clock's falling edge and 32 to 60 ps before it (c05).

The top has one tree on ``core_clk`` behind its entry mux and one on
``ring_clk``. In t07 the partitions' ``core_clk`` pins hung on two shared
buffers near the root, 142 to 176 ps from the port at SS, and the partitions'
registers came at 290 to 357 ps. Five BUFx4f buffers of about 24 ps each
ahead of the top's register tree put the top's registers at 378 to 421 ps, so
that the paths out of the partitions met setup, which they missed by 44 ps
with three (t02). From t08 on each partition pin has a BUFx12f driver of its
own under it, the two far pins through a repeater halfway, and the early pins
take delay buffers until all four arrive within 6 ps at SS. At the tree stage
of t10 they came within 2.6 ps (183.5 to 186.1 ps on placement parasitics)
with 12 to 27 ps of slew, where the shared buffers had given up to 167 ps.
Four delay buffers ahead of the top's register tree stood in for the five
from t08 to t14, and each SRAM's two clock pins share one buffer, fed from
the net ahead of the nearest register leaf, so that the SRAMs are clocked
with the registers. Hung on a leaf itself, an SRAM drew the leaf out to
75.6 ps of clock slew at TT against 60 (t03). From t12 on the SRAM buffers and
the top's lockup latch hang one tree level higher still, where in t11 they had
come 9 to 13 ps after the top's latest register. With four delay buffers the
top's sinks came at 376 to 426 ps and the partitions' registers at 310 to
347 ps, 116.2 ps over both levels at SS (t13). With three the top's sinks
came at 346 to 391 ps and the partitions' registers at 330 to 359 ps, 61.0 ps
at SS and 45.0 ps at FF (t15); in the release build both sets come at 324 to
362 ps, 38.5 ps at SS and 32.7 ps at FF (t21). The paths out of the
partitions meet setup through the route stage's repair and the SLVT ECO.
``rx_clkN`` runs from its port to the partition's pin with no cell. The full
table of clock figures is in the *Blansko-ER integration*, section *Clocks*.

Size as built
~~~~~~~~~~~~~

=========  ======  =========  ===================  ===================  ============
Level      Plan    Synthesis  Final layout (t07)   Final layout (t21)   Hold buffers
                                                                        (t07)
=========  ======  =========  ===================  ===================  ============
partition  21,000  19,342     21,844 (c05)         21,932 (c12)         2,970
top        16,000  26,076     41,062               43,292               12,774
=========  ======  =========  ===================  ===================  ============

The final figures count the standard cells of the final databases, taps and
fill aside, as ``make layout-figures`` does, and the hold buffers are the
cells that hold repair inserted in t07 (they were not counted again). The top
grew by about 2,200 cells from t07 to t21, with the seam port buffers (552),
the own drivers of the partitions' clock pins and the routed hold and slew
ECOs. We now estimate a partition at about 19,300 cells from synthesis and
21,900 in layout, and the top at about 26,100 from synthesis and 43,300 in
layout.

At synthesis the top is 63% over its estimate because the estimate left out
the queues' buffers around the SRAMs' read latency (see *Size*). From
placement (27,314 cells, t05) to the final layout the top grew by about 13,700
cells, nearly all of them hold buffers. The flow's repair logs of that build
count 2,733 in full mode, 3,338 at half rate and 6,703 in shift, each repaired
on the built tree with SS and FF loaded. In shift every register runs on
``scan_clk``, whose sinks spread over 188.3 ps at SS (t07), and shift keeps
the largest hold margin, 40 ps. Clock tree buffers (about 580) make most of
the rest. The partition grew in the same way by less, 2,970 of its cells being
hold buffers. The sign-off's size check holds the synthesized netlist, 26,076
cells in t07, against the top's cell figure of 32,000.

Main sizes and margins
~~~~~~~~~~~~~~~~~~~~~~

===========================  ======================  ======================================================
Size or margin               Value                   Derivation
===========================  ======================  ======================================================
partition outline            54.0 x 108.0 um         a 2:1 die whose core, 1.08 um inside it, holds the
                                                     synthesized cells at 58% with every flop counted as
                                                     its scan twin, on the 0.108 um grid of two sites
top width                    256.608 um              four partitions of 54 um and three channels of 12 um
                                                     (252 um) and four margins of 1.08 um, rounded to the
                                                     0.864 um grid
top height                   178.2 um                the band, a partition and one margin of 1.08 um
band                         69.12 um                32 steps of 2.16 um, so that the partitions' pins meet
                                                     the top's tracks, after 58.3 um overflowed (g01)
channels                     12 um                   the widest channel the targets allow between partitions
SRAM gap in a column         14 um, halo 2 um        the column's arbiter and crossbar output stand there
scan chains                  12 a level, at most     4,723 flops in the partition and 5,108 at the top
                             500 flops
partition outputs            80% of the period to    route lookup, arbitration and the queues' state
``rxf_flit``, ``rxf_valid``  the top, 170 ps inside  follow them in one cycle; at 70% the top missed
and ``rxf_reset``                                    setup by 54 ps on them (t23)
setup uncertainty            3% of the period        the specification's clock limits
hold uncertainty             8 ps; 28 ps in shift    flat timing found ``rxf_*`` launched up to 29 ps
                             on the top's registers  earlier at FF than the partition's model gives
                             behind ``rxf_*``        (t27); those pins keep 3% for setup as well
derates                      5% on cells and nets,   the SRAM has a typical view only
                             10% on the SRAM
setup repair margin          0 ps partition,         the routed top came out 44 ps slower on the crossbar
                             20 ps top               paths than at global route (t02)
hold margin, full rate       10 ps
hold margin, half rate       25 ps                   repaired on the tree alone, since routing repairs full
                                                     rate only
hold margin, shift           25 ps partition,        the top's shift paths kept 2.4 ps too little hold at
                             40 ps top               FF after routing with 25 ps (t03)
slew margin                  20%, 35% in the top's   a net of 58 loads left routing at 0.329 ns against
                             repair after hold       0.32 ns with 20% (t04)
ECO setup margin             0 ps partition, 15 ps   t05 missed setup by 11.9 ps at sign-off; the
                             top, 5 rounds           partition swaps failing paths only, for its SLVT share
register tree delay          4 BUFx4f                the partitions' registers sit about 170 ps behind
                                                     their pin at SS
ECO slew limit               300 ps                  two nets left routing at 323 and 330 ps against
                                                     0.32 ns after the 35% margin (t11)
seam window at the pins      +70/-92 ps full rate,   design review R7
                             +40/-92 ps half rate
static drop                  1% a level              the 2% of the requirement, since the drops add
===========================  ======================  ======================================================

Repair and ECO stages
---------------------

Each stage below changes cells or trees, and each reads some modes and
corners only. Every stage that adds cells holds the seam nets. From the clock
trees on, the stages also leave the seam outputs and the partition's seam
cells out of repair, since only sign-off, one corner at a time, judges them.
Parasitics are the placement estimate up to the tree stage's hold repairs,
the global route's in the route stage, and extraction from the routed wires in
the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it changes
     - Mode
     - Corners, clocks
   * - placement (``flow/place.tcl``)
     - Port buffers on the inputs, and at the top on the outputs too (the
       seam ports have theirs from the floorplan). Slew,
       capacitance and fanout, then setup with the setup margin.
     - full
     - SS, ideal clocks
   * - clock trees (``flow/cts.tcl``)
     - In the partition the clock path cells go to SLVT before the trees are
       built. Then the trees, the seam leaf and forwarding cells, the SRAM
       clock buffers, the top's drivers of the partitions' clock pins with
       their delay buffers, and the top's register tree delay. Then slew and
       capacitance, setup with the setup margin, and hold with 10 ps.
     - full
     - SS and FF together, propagated clocks
   * - top clock pins (``flow/cts_top.tcl``, then ``flow/cts.tcl`` with
       ``REPAIR_MODE=full``), top only
     - A BUFx12f of its own at each partition's ``ring_clk`` pin, and the
       SRAM clock buffers and the lockup latch one tree level up. Then hold
       with 10 ps.
     - full
     - SS and FF together, propagated clocks
   * - half-rate hold (``flow/cts.tcl`` with ``REPAIR_MODE=half``)
     - Hold with 25 ps, on the built tree.
     - half
     - SS and FF together, propagated clocks
   * - shift hold (``flow/cts.tcl`` with ``REPAIR_MODE=shift``)
     - Hold with 25 ps in the partition and 40 ps at the top, on the built
       tree.
     - shift
     - SS and FF together, propagated clocks
   * - global route (``flow/route.tcl``)
     - Slew and capacitance, setup with the setup margin and hold with 10 ps.
       At the top, setup again without buffer removal, slew with a 35%
       margin, setup once more and hold again. After the incremental route of
       the changed nets, while setup fails, up to two more rounds of setup
       and hold repair, each routed again.
     - full
     - SS and FF together, propagated clocks
   * - SLVT ECO (``flow/eco.tcl``)
     - Cells on paths within 15 ps of failing setup at the top, and on
       failing paths in the partition, take their SLVT twin, for up to 5
       rounds. Registers, clock cells, seam cells and
       don't-touch cells keep their masters. Then the driver of each net
       over 300 ps of slew on the routed wires takes its SLVT twin, clock
       and seam nets aside. A second session applies the swaps to the
       routed database, and no wire moves.
     - full
     - SS and FF together, propagated clocks
   * - slew and shift hold ECO (``flow/eco_hold.tcl``)
     - A buffer halfway on each net still over 300 ps of slew, then hold
       with 25 ps in the partition and 30 ps at the top, on the routed
       database after the SLVT ECO, read on its extracted wires. The cells that were there stay put while the new
       ones are legalized, at the top 4 sites from their neighbours; the
       nets they touch lose their wires and are routed again, globally and
       then in detail.
     - shift
     - SS and FF together, propagated clocks

Detailed routing and fill add no cell that timing sees, though routing
replaces the global route's estimate with real wires. So half and shift are
read only by their hold repair before routing, and TT by no stage. The later
stages can change those modes' paths unseen. Routing repair buffers and
resizes on full-rate timing alone, and the SLVT swaps shorten the delays that
hold rests on. The margins of 25 and 40 ps are kept for that. At the top the
route stage's setup repair and the SLVT swaps still shortened shift paths to
the ports by up to 52 ps (t12), so the routed database takes a last hold
repair in shift. It adds hold buffers only, to the one database that every
mode is signed off on; no mode gets a database of its own. The flow's
two-corner readings of half rate are no judge either, since with SS and FF
loaded together the divided clocks at the partitions' pins take mixed
latencies (t02, t03).

What shows that no stage leaves a mode worse than its sign-off allows is the
sign-off run itself. It times every mode at SS, TT and FF, one mode and corner
a session, on the final database, after the ECOs and the fill. Each level
has one final database for all three modes. In the release build every one of
the slack items passes; setup / hold in ps, from
``scripts/signoff_slack_table.py``:

=====  =====  ===============  ===============  ===============
Level  Mode   SS               TT               FF
=====  =====  ===============  ===============  ===============
c12    full   +6.7 / +32.5     +65.8 / +36.3    +60.4 / +23.5
c12    half   +6.7 / +32.5     +35.8 / +36.3    +30.4 / +23.5
c12    shift  +4209.9 / +11.4  +4341.4 / +8.1   +4408.0 / +2.0
t21    full   +12.1 / +15.5    +51.4 / +34.0    +48.2 / +22.8
t21    half   +12.1 / +15.5    +21.4 / +34.0    +18.2 / +22.8
t21    shift  +3949.0 / +41.4  +4184.7 / +36.8  +4316.6 / +24.1
=====  =====  ===============  ===============  ===============

The top's figures are estimates, since the top reads the SRAM's typical view.
Up to c14 the partition had no ECO stage; from commit ``2dc90ab`` on it takes
both, after its routing at commit ``aa9dbe8`` left one net of 37 loads at
357 ps of slew against 320. The timing across both levels read flat is a
separate check (``make flat-timing``); on t21 it meets every mode at SS and FF
with setup +15.7 ps and hold +6.7 ps at worst (shift, FF).
