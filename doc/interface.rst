Blansko-ER interface
====================

This page gives what is seen at the ports and registers of the top,
``blansko_er``, and of the channel partition, ``er_channel``. Behaviour behind
the ports is in :doc:`plan`.

Top ports
---------

``N`` is the channel (0 to 3) and ``P`` the mesh port (0 to 3).

=====================  =====  ======  ============ =====  ========================================
Port                   Dir    Width   Clock        Side   Function
=====================  =====  ======  ============ =====  ========================================
``siN_data``           in     64      ``rx_clkN``  north  seam flit data
``siN_valid``          in     1       ``rx_clkN``  north  a flit is on the seam this cycle
``siN_head``           in     1       ``rx_clkN``  north  head marker
``siN_tail``           in     1       ``rx_clkN``  north  tail marker
``siN_stop``           in     1       ``rx_clkN``  north  the far die asks us to stop sending
``rx_clkN``            in     1                    north  forwarded clock from the far die
``rx_rst_nN``          in     1       async        north  receive-path reset of channel N
``soN_data``           out    64      ``tx_clkN``  north  seam flit data
``soN_valid``          out    1       ``tx_clkN``  north  a flit is on the seam this cycle
``soN_head``           out    1       ``tx_clkN``  north  head marker
``soN_tail``           out    1       ``tx_clkN``  north  tail marker
``soN_stop``           out    1       ``tx_clkN``  north  we ask the far die to stop sending
``tx_clkN``            out    1                    north  forwarded clock, data switch on its falling edge
``miP_flit``           in     66      ``core_clk`` south  mesh flit: [63:0] data, [64] head, [65] tail
``miP_valid``          in     1       ``core_clk`` south  flit offered
``miP_ready``          out    1       ``core_clk`` south  flit taken when valid and ready are high
``moP_flit``           out    66      ``core_clk`` south  mesh flit out
``moP_valid``          out    1       ``core_clk`` south  flit offered
``moP_ready``          in     1       ``core_clk`` south  flit taken when valid and ready are high
``ring_in``            in     8       ``ring_clk`` west   register ring in
``ring_out``           out    8       ``ring_clk`` east   register ring out
``pt_in``              in     288     ``core_clk`` west   pass-through bus in
``pt_out``             out    288     ``core_clk`` east   pass-through bus out, two cycles later
``core_clk``           in     1                    south  core clock, 1.0 GHz
``ring_clk``           in     1                    south  register ring clock, 100 MHz
``scan_clk``           in     1                    south  scan clock, 100 MHz
``core_rst_n``         in     1       async        south  core reset
``ring_rst_n``         in     1       async        south  register ring reset
``test_mode``          in     1       static       south  all clocks from ``scan_clk``, seam held quiet
``scan_en``            in     1       ``scan_clk`` south  shift enable
``scan_in``            in     60      ``scan_clk`` south  chain inputs: top 11:0, channel n 12+12n to 23+12n
``scan_out``           out    60      ``scan_clk`` south  chain outputs, same order
=====================  =====  ======  ============ =====  ========================================

Seam timing
~~~~~~~~~~~

A flit is on the seam in each ``rx_clkN`` cycle in which ``siN_valid`` is high.
Inputs are valid from 350 ps before to 350 ps after each rising edge of
``rx_clkN`` at the pins at full rate, and 850 ps at half rate. Our outputs
switch within 100 ps of the falling edge of ``tx_clkN`` at the pins, so the far
die captures on its rising edge.

Packets cross the seam whole. Once a head has gone out, the rest of its packet
follows whatever the stop does, one flit per cycle or with idle cycles where the
sender has no flit yet. The stop is read only ahead of a head. Both dies follow
the same rules:

* A receive path holds four places of one maximum packet (its skid, FIFO and
  FIFO register hold 37 flits). A head takes a place as it is captured, and the
  place comes back when the top has taken the packet's last flit.
* The receiver's stop is low with two or more places free and high with none.
  With one place free it is high, and after 11 ``rx_clkN`` cycles high it drops
  for a pulse of exactly 2 cycles, then stays high at least 11 cycles more.
* The sender starts a head only while its synchronized stop is low, and never
  more than two heads in any 11 cycles. A second head within 11 cycles of the
  last one needs the stop low for the 6 cycles before it. The two clock
  crossings of the stop path can widen a pulse to 5 cycles at the sender, so
  a pulse lets exactly one head through.
* After its clock restarts from a rate switch, and after its reset, the sender
  counts low cycles toward those 6 only from 11 cycles after the rate switch's
  forced stop ends, or after the reset ends. Until then it starts at most one
  head in any 11 cycles. The receiver's stop request runs on the sender's
  forwarded clock, so a pulse that meets a pause of that clock lasts the whole
  pause (up to 5.5 ns for our rate switch), and the receiver's synchronizer
  turns it into a low of several cycles that would otherwise look steady.

The window of 11 cycles is the longest time from a head's launch until the
sender sees the stop that counts it, with the receiver at half rate. Rings of
bridges stay free of deadlock only when every die on the ring keeps these
rules. The place model and the ring simulation behind them are described in
:doc:`models`.

Nothing is sent during our core reset. ``soN_valid`` is low and ``soN_stop``
high from the first transmit edge (a falling edge of ``tx_clkN`` at the pins)
at or after the third rising edge of ``core_clk`` after ``core_rst_n`` falls,
and the next flits sent are 8 pad flits: valid, no head, no tail, data zero.
Each waits for a low synchronized stop. The receiver frames flits by the
length bit of each head and drops a valid flit that belongs to no packet, so
the pads complete a packet that the reset cut and are dropped otherwise.

Mesh ports
~~~~~~~~~~

Both mesh directions are valid/ready on ``core_clk``. A mesh input takes whole
packets framed as in the *Blansko-ER specification*, section *Framing*. A flit
without a head at an idle input is dropped and counted. The injection queue
behind each input holds 14 places of one maximum packet and takes a head only
into a free place, so ``miP_ready`` is low between packets while no place is
free. Once its head is taken, the rest of a packet is always taken.
``miP_ready`` does not depend on ``miP_valid``. ``moP_valid`` stays high until
the flit is taken, and ``moP_flit`` does not change while ``moP_valid`` is
high and ``moP_ready`` low.

``core_rst_n`` passes a two-flop synchronizer on ``core_clk``, so
``miP_ready`` and ``moP_valid`` are low from the third rising edge of
``core_clk`` after ``core_rst_n`` falls until the synchronized reset ends. A
flit taken on a mesh input before that edge is lost with the reset.

A continuing packet (one that already travels on the ring through this die)
must arrive on a mesh input configured as through, and that input must not
carry entering or turning packets.

Between an ejection port and the next bridge's through input, the die's mesh
is a stage of the escape ring. It takes a head from ``moP`` only into a free
place of its own (room for one maximum packet, 9 flits, whatever the packet's
length), holds that place until the packet's tail has gone into ``miP``,
delivers the port's packets in order with each packet's flits back to back,
and waits on nothing but ``miP_ready``. A direct connection with no storage
keeps this. The mesh has to count in places like the queues, because counted
in flits, one-flit packets split the free space of a queue into pieces smaller
than a maximum packet, and the ring through the die's mesh then locks in the
same way as the two-stage ring of plan review R2.

Partition ports
---------------

The partition has the seam ports of one channel without the index, and these:

=================  =====  =====  ============  =====  =========================================
Port               Dir    Width  Clock         Side   Function
=================  =====  =====  ============  =====  =========================================
``rxf_flit``       out    66     ``core_clk``  south  receive FIFO output register
``rxf_valid``      out    1      ``core_clk``  south  ``rxf_flit`` holds a flit
``rxf_pop``        in     1      ``core_clk``  south  the top takes the flit this cycle
``rxf_done``       in     1      ``core_clk``  south  the top has taken a packet's last flit
``rxf_reset``      out    1      ``core_clk``  south  the receive path's core side is in reset
``txf_flit``       in     66     ``core_clk``  south  flit into the escape-ring stage
``txf_valid``      in     1      ``core_clk``  south  ``txf_flit`` is written this cycle
``esc_free``       out    2      ``core_clk``  south  free places of the escape-ring stage
``core_clk``       in     1                    south  core clock
``core_rst_n``     in     1      async         south  core reset
``ring_clk``       in     1                    west   register ring clock
``ring_rst_n``     in     1      async         west   register ring reset
``ring_in``        in     8      ``ring_clk``  west   ring from the west neighbour
``ring_out``       out    8      ``ring_clk``  east   ring to the east neighbour
``scan_clk``       in     1                    south  scan clock
``test_mode``      in     1      static        south  test mode
``scan_en``        in     1      ``scan_clk``  south  shift enable
``scan_in``        in     12     ``scan_clk``  south  chain inputs
``scan_out``       out    12     ``scan_clk``  south  chain outputs
=================  =====  =====  ============  =====  =========================================

``rxf_pop`` must be high only while ``rxf_valid`` is high. ``rxf_done`` is high
for one cycle per packet, driven from a register in the cycle after the top
takes the packet's last flit from ``rxf_flit`` or from its own hold register,
and never for the zero flits that complete a packet under ``rxf_reset``. ``txf_valid`` must
write a head only when a place is free, as the bubble test at the top ensures.
The flits of one packet arrive in order and may have idle cycles between them,
since a packet from a receive input is cut through at the rate it arrives.

Registers
---------

Top node (hop 0)
~~~~~~~~~~~~~~~~

===============  ======  =====  ==============================================
Address          Access  Reset  Register
===============  ======  =====  ==============================================
0x00 to 0x1F     rw      0      route table: input ``a[4:2]``, direction
                                ``a[1:0]`` (0 X+, 1 X-, 2 Y+, 3 Y-); bits 2:0
                                the output
0x20 to 0x27     rw      0      input class of input ``a - 0x20``: bits 1:0
                                (0 local, 1 through, 2 turn, 3 as turn)
0x28             rw      0      seam: bit 0 dimension (0 X, 1 Y), bit 1 sign
                                (0 plus, 1 minus)
0x30 to 0x37     rc      0      headless flits dropped at input ``a - 0x30``
0x38 to 0x3F     rc      0      marker mismatches at input ``a - 0x38``
0x40 to 0x43     rc      0      packets completed after a receive reset, input
                                ``a - 0x40``
===============  ======  =====  ==============================================

Counters saturate at 255. Access ``rc`` means a write of any value clears the
counter.

Channel nodes (hops 1 to 4, channel 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ======  =====  ========================================================
Address  Access  Reset  Register
=======  ======  =====  ========================================================
0x00     rw      0      control: bit 0 rate (0 full, 1 half)
0x01     ro      --     status: bit 0 running at half rate, bit 1 rate switch
                        in progress, bit 2 receive path in reset
=======  ======  =====  ========================================================

Bits not listed read 0 and ignore writes. The reply to a write carries its
data byte as sent.

Where requests meet
-------------------

=============================================  ===============================================
Case                                           Outcome
=============================================  ===============================================
Two inputs request one output in a cycle       round robin from the input after the last one
                                               granted; the loser waits with its head in place
An output's packet ends while others wait      the next packet is granted in the following
                                               cycle, with no idle cycle
A two-place head waits behind through heads    through heads are withheld after 32 cycles, for
                                               up to 64 cycles
SRAM read and write of one address, one edge   the read returns the old word; the queues never
                                               do it
A ring write to a route table during traffic   takes effect at one core edge; a head routed
                                               before it keeps its output, a head routed after
                                               it uses the new entry
A ring write and a ring reset meet             no reply comes, so the host reads the register
                                               back. A write that the core side has seen
                                               completes with its own address and data, and
                                               any other is lost
Stop rises as a rate switch starts             ``soN_stop`` is forced high first; the places
                                               already counted cover every flit that follows
Far stop rises during our rate switch          a started packet goes on at the new rate; the
                                               next head waits for the stop to fall
``rx_rst_nN`` during a granted packet          the top completes it with zero flits and counts
                                               it; later packets follow intact
Far transmitter reset during a packet          its 8 pad flits complete it, and the top
                                               counts a marker mismatch; pads beyond the
                                               packet are dropped at capture
``rxf_pop`` and ``rxf_reset`` in one cycle     the pop is ignored; the flit is lost with the
                                               reset
=============================================  ===============================================
