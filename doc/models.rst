Protocol models
===============

We check the seam link and the escape ring with two small Murphi models and
the rumur model checker. ``make model`` generates each verifier, compiles it
with ``gcc -O2 -mcx16``, runs it on 4 threads with a limit of 300 s, and fails
if a verifier finds an error, crashes or runs out of time. ``make
model-findings`` rebuilds the counterexamples (the mesh-input rule, the ring
locks of the earlier stop rule, the stop rules that lock when the ring is
counted in places, and the broken variants of the rule in the RTL) from
variants of the same files, and fails unless each ends in an error. Scratch output goes to ``build/model``.

A property below is shown to hold only at the sizes stated, and only where
the checker finished without an error.

.. contents::
   :local:
   :depth: 1

Seam link
---------

``model/seam_link.m`` follows one direction of one channel in steps of
500 ps. It holds:

* our ``tx_clk`` and the transmit stage, which reads its synchronized
  ``si_stop`` only ahead of a head, sends a started packet whole, and keeps
  the head window of 11 cycles with a steady low of ``STEADY_LOW`` cycles;
* the far capture stage on the rising edge of our forwarded clock, half a
  period after launch, which frames flits by the head's length;
* the far skid buffer with its bypass, the FIFO of 9 flits (8 entries and the
  output register), and the place count: a captured head takes a place at the
  next edge, and the far top, which starts a packet whenever it likes and then
  takes its flits as they come, returns the place with the tail through a
  return counter on ``core_clk`` and a two-flop synchronizer on the far
  ``rx_clk``;
* the stop request of ``er_skid_buffer`` (low with at most 2 places counted,
  high with 4, and with 3 a pulse of 2 cycles after 11 high), the two-flop
  synchronizer into the far ``tx_clk`` and the far ``so_stop`` flop;
* our capture of ``si_stop`` on the far forwarded clock and our two-flop
  synchronizer;
* the rate switch on both dies, selected by ``RATE_SWITCHES``.

Each ``tx_clk`` runs at full rate (1 ns) or half rate (2 ns) with a free start
phase. A synchronizer's first flop takes a change that coincides with its edge
either at that edge or at the next one, chosen afresh at every edge. The escape
stage offers a head of 1 or 9 flits at any edge. Flits carry a sequence bit,
checked where they enter the FIFO.

The model checks that the skid and the FIFO never overflow, that flits reach
the FIFO in order with none lost or repeated, that the capture never has to
drop a flit, that no more than 4 places are counted, that the count matches
the packets held plus the returns in flight, and the liveness property that
the link can always drain and reopen (nothing held or counted, and the request,
``so_stop`` and our synchronized stop low).

With every rate and rate switch in one run the checker does not finish in
300 s, and with rate switches it does not finish even from one pair of rates
(24 million states and no error when stopped). ``make model`` therefore runs
the model once for each pair of rates without rate switches. With our side at
half rate the liveness pass alone runs past 300 s, so those two runs check only
the invariants.

It leaves out resets and pad flits, gaps inside a packet, the top's hold
register (one flit less room than the RTL), the FIFO's pointer synchronizers,
the Gray code of the return counter, and the other direction of the channel.

Finding: a widened pulse
~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the new rule took 3 low cycles for the steady level. The
seam link model fails with it at full rate on both dies, with no rate switch
(``seam_link_stretched_pulse``):

#. One one-flit and two nine-flit packets are counted and the top holds the
   front one, so the request is high.
#. After 11 cycles high the request drops for its 2-cycle pulse. The far
   synchronizer's first flop takes the fall at a coincident edge at once and
   the rise at the next edge, so ``so_stop`` is low for 3 cycles.
#. Our synchronizer passes the 3 cycles on. The sender starts a head on the
   second low cycle, since no head went out in the last 11, and another on the
   third, which it takes for the steady level.
#. Both heads are counted, 5 places. With nine-flit packets that is 45 flits
   against 37 of room, and the skid overflows.

A pulse of N cycles leaves a two-flop synchronizer as N - 1 to N + 1 cycles
when its edges meet the destination's. At equal rates both crossings of the
stop path can meet at the same phase, so the sender can see a 2-cycle pulse for
4 cycles. With a steady low of 4 the model still fails, and with 5 it holds at
every pair of rates without rate switches. The RTL uses 6. A count of edges
alone, which ignores that both crossings are tied to the same two clocks,
allows a 5-cycle pulse when the far transmit clock runs at half rate. The ring
simulation found the same failure from the other side, with one die's clock
0.2% slow (see below). RTL simulation with ``er_sync`` cannot show it at equal
rates, since the flop model takes every change at the first edge after it. A
pulse that meets a pause of the clock it runs on lasts the whole pause, which
the sender's rule after a rate switch or a reset covers (*Blansko-ER
specification*, section *Stop*).

The earlier findings of this model (the trickle during a rate switch, and the
stop level and trickle choices it fixed) belong to the stop rule before places
and are no longer in ``make model-findings``.

Escape ring
-----------

``model/escape_ring.m`` follows the allocation and the escape-ring stages of
two bridges on one ring, one ``core_clk`` cycle per step, at full rate. Stage
``k`` sends to the receive input of bridge ``k+1``, which is a one-flit
register that takes a flit only when it is empty or its flit moves on in the
same cycle, so the seam and the receive path are replaced by immediate
backpressure. Each bridge has:

* two inputs, the receive input (class through) and the injection queue
  (class local), with the class table of the plan (codes 0 to 3, 1 or 2
  places);
* the transmit output with its round-robin arbiter, the bubble test with
  ``available = esc_free - (crossbar output register holds a head)``, and the
  starvation rule;
* the ejection output, granted when the queue's unreserved entries are at
  least the packet's length;
* the escape-ring stage of three places, with a place held from the edge that
  writes the head to the edge after the one that reads the tail;
* the grant, crossbar select and crossbar output register in one cycle, and
  the next grant in the cycle after the tail.

Scalings and limits:

================================  ============  ===========================
Quantity                          Plan          Model
================================  ============  ===========================
long packet                       9 flits       3 flits
place, stage                      9, 27 flits   3, 9 flits
starvation wait                   32 cycles     3 cycles
through grants withheld           64 cycles     6 cycles
ejection queue                    128 entries   3 entries, mesh always ready
packets injected per bridge       unbounded     3 (``BUDGET``)
================================  ============  ===========================

Each injected packet has 1 or 3 flits and crosses one or two seams. On a ring
of two, a packet that crosses two seams returns to its own bridge, which gives
the through traffic that the smallest ring otherwise lacks. The budget makes
the check cover every interleaving of up to six packets. Packets of the pair
that crosses both stages from bridge 0 carry a sequence bit for the order
check. The model leaves out half rate, the receive path's depth and stop (see
the next section), turn inputs (they behave as local), more than two inputs
per output, local-to-local packets, register writes and resets. The stage
reads a flit in the cycle after its write, where the plan says about two, and
the ejection output counts the queue's entries, where the RTL counts its
places.

The model checks that no stage is written beyond three places, that
``esc_free`` matches the packets held, that the packets of the checked pair
arrive in order, that each packet is written into the stage in consecutive
cycles, and the liveness property that from every reachable state the ring
can drain completely.

Decisions the plan leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The round-robin arbiter chooses among inputs whose heads pass the bubble
   test, so a head that is not eligible does not block the output.
#. The starvation counter counts every cycle in which a two-place head requests
   the transmit output without a grant, also when the output is busy with
   another packet. It starts again from 0 when a two-place head is granted or
   when withholding ends, and it does not count while grants are withheld.
#. Withholding lasts until a two-place head is granted or the hold time has
   passed, counting every cycle.
#. A granted packet whose next flit is not yet in its input leaves a gap in the
   crossbar output and in the stage write.

Checks of the mesh-input rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two variants break the plan's rule that continuing packets use inputs of their
own, configured as through. Both lock, which also shows that the liveness
property finds a lock.

============================================  =========  =====  ==================
Variant                                       States     Time   Result
============================================  =========  =====  ==================
injection queue configured as through         973,587    73 s   ``ring drains`` violated
receive input configured as turn              830,750    60 s   ``ring drains`` violated
============================================  =========  =====  ==================

In the first trace both bridges inject two-seam packets of 1 and 3 flits in
the first cycles (bridge 1 then adds a one-seam packet), and within 8 cycles
the ring reaches a state from which it cannot drain. In the second, the
bridges inject five two-seam packets and one one-seam packet within 9 cycles,
and continuing heads then wait for two places where one is left.

Escape ring with receive paths
------------------------------

``model/escape_ring_rx.m`` puts a receive path between each stage and the
next bridge, as the plan's section on stopped links in a full ring describes.
A flit read from the stage is in the capture register at the same edge and
enters the skid (or bypasses it into the receive input while the skid is empty
and the input has room) at the next. The skid raises its stop request, which
passes a synchronizer of 1 or 2 cycles and the ``so_stop`` flop and halts the
transmit stage. The sizes follow the plan's rule ``STOP_LEVEL = SKID_DEPTH - (A
+ long packet)`` with the scaled numbers below, where we count ``A = 4`` flits
along the model's stop path. The packet budget is 2 per bridge.

===============================  ========  =====
Quantity                         Plan      Model
===============================  ========  =====
``SKID_DEPTH``                   28        8
``STOP_LEVEL``                   7         1
round trip ``A``                 12        4
trickle wait                     20        5
trickle free entries             16        5
trickle drop                     3         1
===============================  ========  =====

Finding: gaps inside a packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With receive paths, the check that each packet is written into the stage in
consecutive cycles fails (22,535 states, 1 s, 14 cycles). Bridge 1 writes
the head of a through packet into its stage while the packet's next flit has
not yet reached its receive input, because the far stage sends a packet's
flits only as they are written and while it is not stopped. The interface
rule that the top writes the flits of one packet in consecutive cycles cannot
hold for packets from a receive path. A directed test: route a nine-flit
packet from a receive path to a transmit output, raise ``si_stop`` at the
sender after its head, release it a few cycles later, and watch ``txf_valid``
drop between the head and the body. The plan should either let the escape
stage take a packet with gaps or grant such a packet only once it is whole in
the receive FIFO. The committed variant does not carry this check.

Can the ring lock?
~~~~~~~~~~~~~~~~~~

It can. A ring of two bridges locks at full rate when the packet that takes
the last free place has one flit, and with nine-flit packets when one bridge
runs at half rate. Both a model at the plan's sizes and the RTL reach the
lock. With nine-flit packets and both bridges at the same rate neither finds
one.

The scaled model above did not get there. It found no lock at the sizes it
could finish.

=====================================================  =========  ======  ===========================
Run                                                    States     Time    Result
=====================================================  =========  ======  ===========================
committed model, 2 packets per bridge, all traffic     293,882    69 s    no lock
3 per bridge, two-seam packets only, synchronizer      409,894    49 s    no lock
fixed at 2 cycles, starvation 2 and 2, no order check
the same with 4 per bridge                             about 3.0  >290 s  no result: the liveness
                                                       million            pass did not finish
=====================================================  =========  ======  ===========================

The case needs about five nine-flit packets per bridge. A first version of the
model below, which started from an empty ring and injected packets, did not
finish in 280 s either, so ``model/escape_ring_lock.m`` starts from the case
itself.

The model at the plan's sizes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``model/escape_ring_lock.m`` follows two bridges, one ``core_clk`` cycle per
step, and the bridges form a scalarset. A receive path is counted storage. It
has the capture register, a skid of 28 entries and the asynchronous FIFO with
its output register, which holds 9 flits, or 10 while a head waits in the hold
register of the receive input. A packet in a receive path is a record of its
length, its route and the number of its flits that have arrived and that the
top has taken. The stop request and the trickle follow ``er_skid_buffer``
register by register, with the stop level of 7, a count of 20 high cycles, at
most 10 flits held (18 free) and a drop of 3 cycles. The stop path has the
two-flop synchronizer into our transmit clock, the ``so_stop`` flop, the far
capture and the far two-flop synchronizer. Each bridge's synchronizers take a
change at the edge or one cycle later, fixed for the run. A bridge at half
rate runs its transmit domain, and with it the receive domain of the bridge it
sends to, on every second step. The top keeps the bubble test with the
crossbar output register, the grant in the cycle of the head and the place
returned one cycle after the tail is read.

The start states are the case. Bridge ``j`` holds the ring's last free place
and the other stage is full. In each receive path a through head waits in the
hold register in front of a full FIFO, and the skid holds between 7 and
``SKID_TOP`` flits with its stop request high for 20 cycles. Behind the
waiting packet come whole packets and then the first flits of the packet that
the sender has started, so the sender's head packet is read by that count.
Every packet goes through the next bridge and leaves the ring at the one
after, and no packet enters. An invariant checks that no step takes a skid
above ``SKID_TOP``, so the start states cover every level that the model
itself produces, which is 14 at equal rates and 18 with one bridge at half
rate. The
checker explores every synchronizer phase from every start state, checks that
the skid never overflows and that the flits of each receive path match its
packets, and checks the liveness property that the ring can drain.

=================================  =========  =============  =======  ====  ========================
Run                                Rates      Waiting heads  States   Time  Result
=================================  =========  =============  =======  ====  ========================
``escape_ring_lock``               full       9 flits        5,220    <1 s  no lock
``HALF_BRIDGES: 2``                half       9 flits        27,312   <1 s  no lock
``escape_ring_lock_mixed_rate``    one half   9 flits        65,376   4 s   ``ring drains`` violated
``escape_ring_lock_short_head``    full       1 or 9 flits   22,301   1 s   ``ring drains`` violated
=================================  =========  =============  =======  ====  ========================

The first row is the ``make model`` target and the last two are ``make
model-findings`` targets, run with ``make -f model/model.mk`` and ``MODEL_OUT``
set to a scratch folder. The second is the model file with ``HALF_BRIDGES: 2``
under ``rumur --deadlock-detection off --pack-state off --threads 4``. The
counterexamples start close to the bench's locks. For mixed rates the
half-rate bridge holds the last free place with 17 flits in its skid, and for
one-flit heads the bridge with the free place has a one-flit head waiting
while the other skid holds 11.

The ring in RTL
^^^^^^^^^^^^^^^

``tests/ring/er_ring_tb.sv`` joins two ``blansko_er`` tops on channel 0 (three
with ``RING_SIM_BRIDGES=3``). The ``so0`` outputs and ``tx_clk0`` of each
bridge drive ``si0`` and ``rx_clk0`` of the next, and each ``so0_stop`` returns
to its sender. Over the register ring we set receive input 0 to through. The
route tables and the seam register keep their reset values, so every head
leaves on channel 0 with ``dx`` less one and leaves the ring at mesh port 0
when ``dx`` reaches 0. Each mesh port 0 offers 24 packets that cross 5 or 6
seams. To drive the ring into the full case, the fill runs first hold both
senders stopped, so that each stage takes two packets from its mesh port, and
then open the links 400 cycles apart; the other runs open the links from reset.

The bench checks every flit at the mesh outputs. It counts the cycles of the
full case: every stop request high, every receive path at 3 or 4 places and at
most one free place in the stages. It fails if nothing moves on the ring for
2 us, if a packet is missing 15 us after the last link opened, or if the case
never occurs. In every cycle it also checks that the RTL's place count is never
below its own count of packets held and never above 4, that no receive path
holds more than 4 packets, that no flit is written into a full skid, that no
sender pauses inside a packet, that no sender sends 3 heads in 11 cycles, and
the sender rule and the stop request replayed from :doc:`interface`.

The runs on the current RTL (``make ring-sim`` and ``make ring-sim-drift``,
Icarus 13):

=================  ==============================================  ================  ==========  ===========  ========
Run                Set-up                                          Last packet after  Full case   All paths    Largest
                                                                   last link opened   (cycles)    at 4         skid
=================  ==============================================  ================  ==========  ===========  ========
``full``           both at full rate, nine-flit packets, fill      8.0 us            7,193       5,833        26
``half``           both at half rate, fill                         4.8 us            2,856       639          26
``mixed_rate``     bridge 0 at half rate, bridge 1's clock         4.7 us            2,671       1,446        26
                   0.87 ns later, links open from reset
``mixed_length``   full rate, half the packets of one flit,        6.1 us            5,202       4,260        18
                   links open from reset
``one_flit``       full rate, one-flit packets only                1.1 us            119         30           0
``drift_N``        as ``mixed_length``, bridge 1's clock 0.2%      6.0 to 7.2 us     5,084 to    4,046 to     18 to 26
                   slow, seeds 3, 5, 7, 9, 10, 12                                    6,367       5,217
=================  ==============================================  ================  ==========  ===========  ========

Every run delivered all 48 packets and counted at most 4 places. The runs that
locked under the earlier rule, ``mixed_rate`` and ``mixed_length``, now drain.
Further runs by hand, before the return pulse was registered in the top, also
drained: nine phases of bridge 1's clock (0.05 to 0.95 ns) for each of full,
half, mixed rate with either bridge at half rate, mixed length and one-flit
streams (54 runs), seeds 2 to 9 of three of them (24 runs), and four runs with
three bridges.

``make ring-sim-lock`` applies ``tests/cases/ring_old_stop_rule.patch``, which
puts back the skid's stop level and trickle and a transmit stage that reads the
stop at every flit, and requires both former locks. ``mixed_rate`` stalls with
3 of 48 packets delivered and ``mixed_length`` with 6, both stages full. Over
the nine phases the mixed-rate ring locks at the same five phases as before.

``make ring-sim-bad`` requires each broken variant to be caught:

=================================  ====================================  ==================================================
Patch                              Run                                   Caught by
=================================  ====================================  ==================================================
``ring_pulse_at_four_places``      ``full``                              5 places counted, then nothing moves
``ring_pulse_one_cycle``           ``mixed_rate``                        the half-rate bridge misses the pulse, nothing
                                                                         moves
``ring_sender_window_short`` (8)   ``one_flit``                          3 heads within 11 cycles; the ring drains
``ring_stop_path_long``            ``mixed_rate``                        5 packets in a receive path, nothing moves
``ring_steady_low_short`` (3)      ``drift_10``                          5 packets in a receive path, nothing moves
=================================  ====================================  ==================================================

A window of 10, a pulse after 6 cycles high and a steady low of 2 let the ring
drain, and only the replayed rule catches them. A place returned when the head
is taken rather than the tail is caught by the count check in every run but
``one_flit``, where head and tail are one flit; it was run by hand only.

Under the earlier rule the ring runs were as follows, with the lock traced as
a directed test below.

=====================  ======================================  ===============================================
Run                    Set-up                                  Outcome
=====================  ======================================  ===============================================
``ring-sim``, full     both bridges at full rate,              all delivered 8.1 us after the last link
                       nine-flit packets                       opened, case held for 5,723 cycles, largest
                                                               skid 13
``ring-sim``, half     both at half rate                       all delivered after 6.8 us, case held for
                                                               2,408 cycles, largest skid 13
``ring-sim-lock``,     bridge 0 at half rate, bridge 1's       nothing moves from 1.7 us, both stages full,
mixed rate             clock 0.87 ns later, links open from    both skids 12
                       reset
``ring-sim-lock``,     full rate, half the packets of one      nothing moves from 1.0 us, both stages full,
mixed length           flit, links open from reset             skids 12 and 13
=====================  ======================================  ===============================================

The lock, as a directed test:

#. Join two bridges on channel 0 at full rate with receive input 0 through,
   and let each mesh port 0 offer one- and nine-flit packets that cross 5 or 6
   seams.
#. Within 1 us both receive paths hold a waiting through head in front of a
   full FIFO, both skids hold 13 flits with the stop request high, and bridge
   1's stage is full.
#. Bridge 0 sends a packet on, so two places are free (983 ns), and its
   entering head takes one of them (985 ns).
#. The waiting through head at bridge 0 has one flit. It takes the last place
   (994 ns) and frees one skid entry, so bridge 0's skid holds 12.
#. Nothing moves after that. Both stages are full, and with 12 and 13 flits
   neither skid is below the stop level of 7 or at the 10 that a trickle needs.

With bridge 0 at half rate and nine-flit packets, 10 flits reach bridge 0
after its stop request rises, and its skid holds 17. A nine-flit through head
takes the last place and frees 8 entries, so the skid holds 9 and a trickle
starts. Bridge 1 sends 4 flits in that drop, which do not complete its head
packet, so its place stays taken, and bridge 0's skid stays at 12.

Which rule failed
^^^^^^^^^^^^^^^^^

Under the earlier rule, a skid that holds 11 flits or more while its sender is stopped stays stopped,
since the request falls only below the stop level of 7 and a trickle needs at
most 10 held. The skid drains only when its receive input moves a packet on,
and in a full ring that needs the place that the skid's own sender would free.
So the free place moves upstream only if the packet that takes it leaves at
most 10 flits in its skid and the stop or a trickle then lets the sender finish
its head packet. A one-flit packet frees a single entry. At half rate the
round trip into that bridge is 10 flits in the RTL (the plan allows 12), and
the 8 entries that a nine-flit packet frees leave the skid in the trickle band,
where one drop of 3 cycles lets in too few flits. At equal rates with
nine-flit packets the round trip is 6 flits, a stopped skid holds at most 13,
and the departing packet takes it below the stop level, so the sender can move
a whole packet. There neither the stop level nor the trickle matters, which is
why the failing input for ``ring-sim-bad`` lengthens the stop path instead.

In the full-rate runs the ring did not lock but moved slowly once it was full.
The entering heads wait for two places that a full stage never offers, so each
transmit output withholds through grants for up to 64 of every 96 cycles, and
each link carried about one packet every 90 to 100 cycles.

Towards a fix
^^^^^^^^^^^^^

Under the earlier rule, the lock at mixed rates came from the trickle. It may start only while the
skid holds at most 10, and the flits of the packet still arriving count as
held. After a nine-flit departure the skid holds 9, one drop of 3 cycles lets
in 4 flits, and the skid then holds 13, so no trickle follows and the sender
never finishes its packet. Counting the arriving packet's flits as free
drained that lock in a trial, but it left the lock at full rate in place.

The lock at full rate is not a matter of thresholds. A receive path holds
packets that own no place of the escape ring. A packet from a receive path
that takes the last place gives a place back upstream only if its departure
lets the upstream sender finish its packet, and a one-flit departure frees one
skid entry while that packet may need eight more. No stop level or trickle
rule covers that. The receive path has to be counted in places of the ring,
and packets have to cross the seam whole, so that a sender never stops inside
a packet. With one stop wire and no credits, the open question is how the
sender learns of a free place in time.

The ring counted in places
^^^^^^^^^^^^^^^^^^^^^^^^^^

``model/escape_ring_places.m`` compares rules for that stop wire. Each bridge
has its escape stage of three places and a receive path with room for four
maximum packets (the skid's 28 entries and the FIFO's 8). A packet takes one
place in either, whatever its length, and crosses a seam whole. The receiver
counts the packets in its receive path. The sender samples the stop output
and that count at any step and keeps the heads it has sent since, which
stands for the round trip of the stop. Entering takes two free places of the
stage and staying one, as in the RTL, and a packet leaves the ring after one
or two seams. The model starts from an empty ring and lets each bridge inject
without limit, so the bubble rule alone bounds the packets. It checks that no
receive path counts more than four packets and that the ring can always
drain.

=====  =================================  ======================================  ==========
Rule   Stop output low                    Sender may start a head                 Result
=====  =================================  ======================================  ==========
1      with at most 2 packets counted     with the stop low and at most one       locks
                                          head sent since its sample
2      with at most 3 packets counted     with the stop low and no head sent      drains
                                          since its sample
3      steadily with at most 2 counted,   on the steady level as rule 1, on a     drains
       a short pulse with 3               pulse only with no head sent since
=====  =================================  ======================================  ==========

Rule 1 is the candidate of the working copy described in earlier versions of
this page: the stop rose with three places taken, and a sender started at most
two heads in 14 cycles. Its model there started from chosen full-ring states
and drained them. From an empty ring, rule 1 locks in 34 steps. Both stages
hold three packets, both receive paths hold three whose fronts wait for a
place of their stage, and both stops are high. The fourth place of each
receive path is kept for heads in flight, and once the wires are quiet no
sender may use it. That candidate was therefore not a fix.

Rule 2 drains. A receive path with a free place always lets its sender start
a head, so the free place that the bubble rule keeps on the ring always moves
upstream. The price is one head per round trip. From a head's launch until
the sender sees the stop that counts it, the sender decides blind for 5 to 7
transmit cycles at equal full rates and for 11 when the receiver runs at half
rate (see the register-level model below). The sender cannot tell the far
rate, so it has to wait 11 cycles after each head, and nine-flit streams would
run at 9 flits in 11 cycles, about 820 per 1000, below the full-rate goal of
999.

Rule 3 also drains. It keeps two heads in flight while at least two places
are free. For the last free place, the receiver drops the stop for a short
pulse once it has been high for a round trip, so that every head sent before
it has been counted, and the sender may start one head on it. The sender
tells the pulse from the steady level by its length. A second head within a
round trip needs the stop low for longer than any pulse can appear after the
synchronizers at either rate. Nine-flit streams keep one flit a cycle, with a
head every 9 cycles and at most two in 11. One-flit streams across the seam
fall to at most two heads in 11 cycles, about 180 per 1000 cycles, against
750 (through) and 500 (entering) now.

Where a place comes back matters as much. If the place of a packet comes back
only when the next packet leaves the receive path for its stage or the
ejection queue, the ring locks under each of the three rules
(``escape_ring_places_late_release`` and
``escape_ring_places_rule2_late_release``). The place stays counted behind a
front that waits for a full stage. The place must come back once its own
packet has left the receive path, the top's hold register included. In the RTL
that can be the edge at which the top takes the next head from the FIFO
register, since the top takes a head into its hold register without waiting
for the ring. That timing is argued here and not modelled.

===========================================  ======  ============  ===========  ======  ===========================
Run                                          Rule    Late release  States       Time    Result
===========================================  ======  ============  ===========  ======  ===========================
``escape_ring_places`` (``make model``)      3       no            6,365,248    81 s    no error
rule 2                                       2       no            1,348,465    15 s    no error
``escape_ring_places_rule1``                 1       no            5,550,313    80 s    ``ring drains`` violated
``escape_ring_places_rule2_late_release``    2       yes           2,396,160    34 s    ``ring drains`` violated
``escape_ring_places_late_release``          3       yes           10,269,760   156 s   ``ring drains`` violated
===========================================  ======  ============  ===========  ======  ===========================

Two bridges, packets of one or two seams, 4 threads. With three bridges, rule 3
drained with two packets injected per bridge (2,650,844 states, 40 s); larger
budgets at three bridges, and three seams a packet beyond three packets per
bridge, ran past 300 s. Two variants show that the checks can fail: rule 3 with
injection on one free place fails ``ring drains``, and rule 2 with two heads
ahead takes a receive path to five packets.

This model abstracts the round trip. A sample may be stale for any number of
steps or fresh at once, so a lock that it finds may need timing the hardware
never produces, while no lock is missed for staleness. It counts places and
not flits, and leaves out rate switches, resets and back-pressure from the
ejection queues.

The RTL now follows rule 3. It changed:

* the transmit stage, which reads ``si_stop`` only ahead of a head, never stops
  inside a packet, and keeps the head window of 11 cycles with a steady low of
  6 cycles;
* the skid, whose stop level and trickle gave way to a count of places (heads
  captured, less places returned from the core side through a Gray-coded
  counter) and the stop with its pulse;
* the capture stage, which frames by length and drops flits outside a packet,
  so that a far transmitter reset's pad flits cannot take room that no place
  covers;
* the top's receive inputs, which raise ``rxf_done`` from a register one cycle
  after taking a packet's last flit;
* the interface rules on stop (:doc:`interface`), the seam link model, the
  bench's far link and its checks, and the one-flit rates.

Rule 3 at register level
^^^^^^^^^^^^^^^^^^^^^^^^

``model/escape_ring_pulse.m`` is ``escape_ring_lock.m`` with the skid's stop
level and trickle replaced by rule 3, so that its round trip is checked
register by register. The escape stage, the bubble test, the grant timing,
ejection, the hold register, the stop path and the stepping of half-rate
bridges are as there.

* The transmit stage reads the synchronized stop only before a head and then
  sends the rest of the packet as the stage supplies it.
* A place is taken when the captured head is counted, at the next ``rx_clk``
  edge, and the top returns it after the edge that takes the packet's last
  flit, from the FIFO register or from the hold register. The return passes
  the top's ``rxf_done`` register, the counter, a two-flop synchronizer and
  the register of the last value seen, as in the RTL.
* The stop request is low with at most 2 places counted and high with 4. With
  3 it drops for a pulse of 2 cycles once it has been high for 11 cycles, and
  then stays high at least 11 cycles more.
* The sender may start a head with its synchronized stop low if no head went
  out in its last 11 transmit cycles, or if one did and the stop has been low
  for 6 cycles.

The numbers come from the stop path. After a head's launch the count and the
request take 1 cycle, our synchronizer, ``so_stop`` and the far capture 4 of
the receiver's cycles, and the far synchronizer 2, so the sender decides blind
5 times at equal full rates, 7 with both synchronizers late, and 11 with the
receiver at half rate, whose 4 cycles are 8 of the sender's. A pulse of 2
cycles is the shortest that a half-rate receiver always samples. In this model
a synchronizer is late or on time for the whole run, so a pulse is shifted but
never widened; the seam link model widens it (see above). The model shows the window to
be exact: 7 passes at full rate and 6 fails, and with one bridge at half rate
11 passes and 10 fails. A register added anywhere in that path in RTL adds the
same to the window and to the high time.

The start states are the full-ring cases: one stage with one free place and
the other full, each receive path counting 3 or 4 packets with its front head
waiting in the hold register, and every stop high. Per bridge the model
chooses one- or nine-flit front heads and stage packets, a sender that has
sent none, one or all but one of its current packet's flits, a pulse due at
once or a request just risen, each synchronizer on time or late, and the
half-rate phase. It checks that no receive path counts more than 4 places or
holds an uncounted packet, that the skid never overflows, that the flits of
each receive path match its packets, that ``esc_free`` matches the stage, and
that the ring can always drain.

=============================================  ==========  =====  ===============================
Run                                            States      Time   Result
=============================================  ==========  =====  ===============================
``escape_ring_pulse`` (``make model``), full   2,079,171   44 s   no error
``HALF_BRIDGES: 1``                            7,507,933   202 s  no error
``HALF_BRIDGES: 2``                            11,059,074  238 s  no error
``escape_ring_pulse_seen_short``               291,505     3 s    a pulse carries two heads, 5
                                                                  places counted
``escape_ring_pulse_window_short``             2,590,675   18 s   a third head on the steady
                                                                  level, 5 places counted
``escape_ring_pulse_one_cycle``                3,985,130   98 s   ``ring drains`` violated
=============================================  ==========  =====  ===============================

The half-rate runs come near the 300 s limit, so only the full-rate run is in
``make model``; the last three rows are ``make model-findings`` targets. The
model leaves out starts from an empty ring, rate switches and resets during
traffic, pad flits and dropped headless flits, clock drift, and rings of more
than two bridges. A synchronizer's lateness is fixed for the run, the return
counter is binary and always read whole, and the ejection queue always has
room. It does not measure throughput; the bench does, and keeps the full-rate
goal with the place count in the loop (1000 flits per 1000 cycles).

What is left out
^^^^^^^^^^^^^^^^

For the rule in the RTL, the models and the ring simulation leave out:

* rate switches and resets during ring traffic; the seam link model checks
  each pair of rates without rate switches, since with them it does not
  finish, so the sender's rule after a rate switch rests on the argument in
  the *Blansko-ER specification*, section *Stop*, and not on a finished
  check;
* metastability beyond a change taken at its edge or the next one;
* rings of more than two bridges, apart from four ring runs with three;
* in ``escape_ring_pulse.m``, starts from reset and clock drift, which the
  ring simulation covers with six seeds at 0.2%;
* in the ring bench, other routing set-ups than channel 0 and mesh port 0.

The lock models of the earlier rule (``escape_ring_lock.m`` and
``escape_ring_rx.m``) start from the case and not from reset, have no
injection, no starvation rule and no limit on the ejection queue, and give the
asynchronous FIFO room without its pointer synchronizers.

Results
-------

The last ``make model`` run, on 4 threads while layout jobs shared the machine
(about 12 minutes), and the findings of ``make model-findings`` from the same
files:

==========================  ==========  ============  ======  ==================
Model                       States      Rules fired   Time    Result
==========================  ==========  ============  ======  ==================
``seam_link_full``          599,032     2,561,388     103 s   no error
``seam_link_ours_half``     2,857,916   6,298,674     48 s    no error (no
                                                              liveness)
``seam_link_far_half``      800,651     2,296,764     152 s   no error
``seam_link_both_half``     5,961,364   14,329,882    85 s    no error (no
                                                              liveness)
``escape_ring``             935,392     2,104,812     63 s    no error
``escape_ring_rx``          293,882     1,764,984     59 s    no error
``escape_ring_lock``        5,220       5,220         <1 s    no error
``escape_ring_places``      6,365,248   32,942,896    87 s    no error
``escape_ring_pulse``       2,079,171   2,079,171     44 s    no error
==========================  ==========  ============  ======  ==================

=========================================  ==========  ======  =============================================
Finding                                    States      Time    Error
=========================================  ==========  ======  =============================================
``seam_link_stretched_pulse``              368,633     6 s     no more than 4 places counted
``seam_link_pulse_four``                   312,251     5 s     no more than 4 places counted
``escape_ring_inject_through``             973,587     64 s    ``ring drains`` violated
``escape_ring_continue_turn``              830,750     53 s    ``ring drains`` violated
``escape_ring_lock_mixed_rate``            65,376      3 s     ``ring drains`` violated
``escape_ring_lock_short_head``            22,301      1 s     ``ring drains`` violated
``escape_ring_places_rule1``               5,550,313   86 s    ``ring drains`` violated
``escape_ring_places_rule2_late_release``  2,396,160   36 s    ``ring drains`` violated
``escape_ring_places_late_release``        10,269,760  183 s   ``ring drains`` violated
``escape_ring_pulse_seen_short``           291,505     3 s     receive path within its places
``escape_ring_pulse_window_short``         2,590,675   18 s    receive path within its places
``escape_ring_pulse_one_cycle``            3,985,130   98 s    ``ring drains`` violated
=========================================  ==========  ======  =============================================

A finding stops at its first error, so its state count varies between runs.
Most of the seam link's time is rumur's single-threaded liveness pass, which
varies from run to run. On a busy machine it can come near the 300 s limit.
