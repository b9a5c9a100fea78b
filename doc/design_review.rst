Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan and requirements added
cases S1 to S5, and faults found later in the RTL and the top's constraints
(S6 to S9) are kept in the same table, since their fixes change the plan. Each row gives the failing case, its severity, the fix in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs (``test=...``) and described in :doc:`verification`.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 9-flit entering or turning packets need 18 free flits of an
       18-flit stage, so the stage drains between packets (0.75 flit per
       cycle).
     - serious
     - Three places of one maximum packet (27 flits); the third covers the
       grant loop.
     - ``test=workload`` and ``test=half`` (``full_rate_permille`` 1000,
       ``half_rate_permille`` 500); ``escape_ring.m``.
   * - R2
     - Room counted in flits locks a two-stage ring with mixed lengths: 16
       flits free, no stage with room for a maximum packet.
     - serious
     - Room counted in places; staying needs one, entering or turning two.
     - ``escape_ring.m`` (two stages, both lengths); ``test=order_stop``.
   * - R3
     - ``rx_rst_nN`` alone clears the write pointer only; stale entries replay
       into a granted output that then never sees a tail.
     - serious
     - Either reset clears capture, skid and both pointers, holds stop high;
       flits dropped until a head; the top completes a cut granted packet and
       counts it.
     - ``test=reset_rx``, ``test=reset_core``.
   * - R4
     - An asynchronous core reset clears ``so_valid`` just before the far
       capture edge and cuts the divider mid-phase (330 ps pulse).
     - serious
     - Transmit reset on ``tx_clk`` edges; divider and rate mux reset
       synchronously through the normal switch sequence.
     - ``test=reset_core`` (every ``tx_clkN`` phase at least 450 ps); four-state
       reset simulation.
   * - R5
     - ``so_stop`` leaves on our ``tx_clk``, so a stop during a rate switch
       takes up to 18 flits to act.
     - serious
     - Round trip derived register by register (12 flits worst case); a rate
       switch forces ``so_stop`` high before the clock pauses; stop level
       ``SKID_DEPTH - 21``.
     - ``test=stop_switch``; ``seam_link.m`` (p01).
   * - R6
     - A 45 um band has about 827 east-west tracks for about 876 wires.
     - serious
     - Band of about 60 um (66% use); die about 252 x 165 um. As built the
       band is 69 um and the die 256.6 x 178.2 um, the partitions on the
       core's north edge.
     - Top global route overflow and congestion map: g01 (58 um band)
       overflowed on 261 edges between the inner SRAM columns; g02 (69 um)
       on 6; the routed tops t02 to t07 had no overflow and 0 router
       violations (t05: M6 31.4%, M7 3.2% of its tracks).
   * - R7
     - At half rate the transmit window is +40/-92 ps; with the forwarded clock
       taken at the rate mux, OCV alone puts the latest bit at +87 ps.
     - serious
     - 68 output flops on one leaf within 10 ps; forwarded clock from that
       leaf, matched to clock-to-output and the output buffer.
     - Partition sign-off timing of ``so*`` against ``tx_clk`` in ``full`` and
       ``half`` at SS, TT and FF: met at every corner in c04, with 21 to
       54 ps to spare after the edge and 50 to 68 ps before it, and in c05 30
       to 66 ps and 32 to 60 ps; the seam flops within 4.4 ps in the flat
       clock report (t03). The half-rate hold
       into the seam flops that failed in c02 and c03 came from the flow's
       timer, whose clock gate passed no edge, and is met since c04.
   * - R8
     - A flit arriving as FIFO room appears bypasses a non-empty skid.
     - moderate
     - Bypass only while the skid is empty and the FIFO has room.
     - ``test=order_stop``.
   * - R9
     - A missing tail drags the next packet along; a corrupted length overflows
       a reserved stage.
     - moderate
     - Framing by the head's length everywhere; markers rewritten by the top;
       mismatches and headless flits counted, headless flits dropped.
     - ``test=framing``.
   * - R10
     - A ring reset after the core side took a request writes 0 to a routing
       table in mid-traffic.
     - moderate
     - Ring node address, data and write registers are not reset by
       ``ring_rst_n``.
     - ``test=reset_ring``.
   * - R11
     - A die in scan shift sends random flits across the seam.
     - moderate
     - In ``test_mode`` ``so_valid`` is held low, ``so_stop`` high and the
       forwarded ``tx_clk`` low.
     - ``test=regs`` (test mode part, on the RTL and every netlist, with the
       chains really shifting in the final one); scan shift simulation
       through every chain of the final netlists (``make scan-sim-final``).
   * - R12
     - A top scan mux on ``rx_clkN`` has no row to sit in.
     - moderate
     - Seam clocks pass through the top with no cell; the partition's entry
       mux serves them. Every other seam port has one ``BUFx2`` of the top's
       own in the seam rows above its partition (since t08), the forwarded
       clock's beside its data.
     - Floorplan check ``seam clocks``: each ``rx_clkN`` net joins its port
       to its partition pin only. Floorplan check ``seam nets``: every other
       north port reaches one partition pin through exactly one seam buffer,
       seen to fail on a second buffer and on a missing one (``make
       test-check-floorplan-top``). Seam nets are held from repair and the
       clock tree at every stage.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In a congested ring every skid is above its stop level; the last free
       place is taken by a through packet, but its departure does not bring
       the skid below the stop level, so the free place never moves upstream.
     - serious
     - Fixed in the RTL. The stop level and the trickle did not keep a full
       ring moving: a ring of two bridges locked at full rate when a one-flit
       packet took the last place, and with nine-flit packets when one bridge
       ran at half rate. The receive path is now counted in places, packets
       cross the seam whole, a place comes back when the top has taken the
       packet's tail (``rxf_done``), and the stop offers the last free place
       with a 2-cycle pulse that lets exactly one head through (a second head
       within 11 cycles needs 6 low cycles). One-flit streams across the
       seam fall to 166 flits per 1000 cycles.
     - ``make ring-sim`` and ``make ring-sim-drift`` drain every run that
       locked before, also with one clock 0.2% slow; ``make ring-sim-lock``
       shows both locks under the earlier rule (patch); ``make ring-sim-bad``
       catches five broken variants. ``escape_ring_pulse.m`` checks the rule
       register by register at full, half and mixed rates, and
       ``seam_link.m`` each pair of rates. The counterexamples of the earlier
       rule (``escape_ring_lock_*``) and of a 3-cycle steady low
       (``seam_link_stretched_pulse``) are ``make model-findings`` targets.
       Not covered: rate switches and resets during ring traffic, and rings
       of more than three bridges (see :doc:`models`).
   * - S2
     - A core reset of the sending die cuts a granted packet; the far die then
       frames the next packet into the cut one.
     - serious
     - After its reset the transmit stage sends 8 pad flits first.
     - ``test=reset_core`` (pads on every ``soN``); ``test=framing`` (far
       transmitter reset followed by pads and a new packet).
   * - S3
     - A steady through stream keeps a stage at one free place, so an entering
       or turning head never gets two.
     - serious
     - After 32 waiting cycles through grants are withheld, for at most 64
       cycles.
     - ``test=starve``; ``escape_ring.m``.
   * - S4
     - A mesh input carrying both continuing and entering packets either lets
       an entering packet take the last place or makes a continuing one wait
       for two.
     - serious
     - Port rule: continuing packets have mesh inputs of their own,
       configured as through.
     - Rule in :doc:`interface`; the bench keeps it in every run.
   * - S5
     - ``rx_rst_nN`` clears the captured ``si_stop`` to 0 (send), so our
       transmitter overruns a far die that is stopping us.
     - serious
     - Captured ``si_stop`` and its synchronizer reset to 1.
     - ``test=reset_rx`` (far receiver holds stop through our receive reset).
   * - S6
     - A core reset at half rate: the escape stage's write side is reset on
       ``core_clk`` up to two transmit cycles before its read side, which
       meanwhile sees old entries as full and launches them, heads among
       them, 1 to 4 ns after ``core_rst_n`` falls. The far die frames an old
       head as a new packet.
     - serious
     - Fixed in the RTL. The transmit stage sends nothing, pads included, and
       holds ``soN_stop`` high from the edge at which the core side's
       synchronized reset arrives.
     - ``test=reset_core``: ten resets at random phases after idle seams at
       both rates and two during a packet at half rate, every seam output
       judged by its launch time; it fails on the earlier RTL with old flits
       launched after the third ``core_clk`` edge.
   * - S7
     - The ring closes through the die's mesh. Counted in flits, the ejection
       and injection queues break their free space into pieces smaller than
       a maximum packet, and a loop of two channels through a mesh path locks
       with one- and nine-flit packets mixed (R2 in another part of the ring).
     - serious
     - Fixed in the RTL and the interface. Both queues count 14 places of one
       maximum packet, an ejection output grants by class like a transmit
       output, and the die's mesh between an ejection port and the next
       through input keeps places too (:doc:`interface`, *Mesh ports*).
     - ``make ring-loop-mesh``: one top with channels 0 and 1 joined, the
       mesh path modelled with 7 and 23 places, drains every run; the earlier
       queues lock it (patch). ``make ring-loop-extra`` adds other sizes and a
       direct connection. A mesh path counted in flits still locks
       (``make ring-loop-fifo``), which is why the interface requires places.
   * - S8
     - A far receiver's stop pulse runs on our forwarded clock, so a pulse that
       meets our rate-switch pause lasts the pause. The far synchronizer turns
       it into a low of about 6 ns, which our sender, now at full rate, takes
       for a steady low, and two heads enter one place.
     - serious
     - Fixed in the RTL. Low cycles count toward a steady low only from 11
       transmit cycles after a forced stop or a reset ends.
     - ``make ring-loop-switch``: the joined loop with channel 1 at half rate
       and channel 0 switched 80 times under one-flit traffic drains with at
       most 4 packets in each receive path; without the guard (patch) a fifth
       packet enters and the loop stops.
   * - S9
     - In shift a partition's registers take ``scan_clk`` at its own pin, while
       its timing model times ``rxf_*`` from the ``core_clk`` pin. The top's
       sign-off on the models gave ``rxf_flit`` into ``u_rxN.hold_data``
       +27.2 ps of hold at FF, and flat timing -1.6 ps.
     - moderate
     - The top's shift constraints give the registers behind ``rxf_*`` 20 ps
       more hold uncertainty, beside ``scan_clk``'s 300 ps of setup
       uncertainty, so the top's hold repair covers the difference
       (12 ps left flat timing 1.2 ps short in t28; with 20 ps flat timing of
       t30 has +7.6 ps and of t32 +7.3 ps).
     - Flat timing in ``make signoff`` (``build/reports/flat_timing.txt``).
