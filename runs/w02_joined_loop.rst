w02: one bridge joined into a loop
==================================

``tests/ring/er_loop_tb.sv`` joins channels 0 and 1 of one ``blansko_er``
into a loop (``so0`` and ``tx_clk0`` drive ``si1`` and ``rx_clk1``, and the
other way round, each ``siN_stop`` from the other channel's ``so_stop``).
Mesh inputs 0 and 1 are local and enter packets of dx 1 to 15. Every crossing
steps dx down by one, and a packet leaves on the mesh port of the receive
input where dx reaches 0, so its ``ep`` is that input's number. The bench
keeps the checks of the two-bridge ring (places, flits and packets held per
receive path, the sender and stop request rules, delivery once, whole and in
order, and a stall after 2 us without movement) and adds the dx of each
crossing.

``make ring-loop-mesh`` routes receive inputs 0 and 1 to mesh ports 0 and 1,
and the die's mesh takes them back in on mesh inputs 3 and 2 (through class)
into places of 9 flits, a head only into a free place. ``make
ring-loop-switch`` turns packets straight round at the receive inputs, with
channel 1 at half rate and channel 0 switched between the rates every 100 to
400 cycles, 80 times, with one-flit packets. Both run at full rate to drain
after the last switch (see the race below).

Results
-------

On ``e3b4a4a`` both targets fail. The mesh loop with 7 places and half the
packets of nine flits stops 3.5 us into traffic::

    channel 0: so_stop 1 esc_free 0 places 4 (packets 4, flits 11) stop request 1 skid 2
    channel 1: so_stop 1 esc_free 0 places 4 (packets 4, flits 19) stop request 1 skid 10
    port 0: mi_ready 0 mi_valid 1 mo_valid 1 mo_ready 0
    port 2: mi_ready 0 mi_valid 1 mo_valid 0 mo_ready 1
    mesh path 0: places used 7, whole packets 7
    RING SIM FAIL at 9668.5 ns: 87 of 400 packets delivered; nothing moved on the loop for 2000 ns

The switch loop lets a fifth packet into channel 1's receive path after 49
switches, and then nothing moves::

    RING SIM FAIL at 30619.5 ns: channel 1: 5 packets in the receive path
    channel 1: so_stop 1 esc_free 0 places 4 (packets 4, flits 3) stop request 1 skid 0
    RING SIM FAIL at 32636.5 ns: 90 of 240 packets delivered; nothing moved on the loop for 2000 ns

On ``9565c87`` every run drains and both broken designs fail.

=====================  ================  ============================  ==============================
Run                    Settings          ``e3b4a4a``                   ``9565c87``
=====================  ================  ============================  ==============================
``loop_mesh_7``        7 places, 50%,    stops, 87 of 400 delivered    400 delivered in 77.3 us
                       200 per input
``loop_mesh_23``       23 places, 20%,   160 delivered in 4.4 us       160 delivered in 4.4 us
                       80 per input
``loop_switch_1``      seed 1            5 packets after 49 switches   240 delivered in 62.0 us
``loop_queues_flits``  flit queues       (the design itself)           stops, 87 of 400 delivered
``loop_restart``       seed 3, counted   5 packets after 41 switches   5 packets at 23.9 us, stops
                       low cycles
``ring-loop-extra``    four mesh runs,   not run                       all drain (9.2 to 67.7 us)
                       two switch seeds
``loop_mesh_direct``   no storage, 50%,  stops, 62 of 400 delivered    400 delivered in 89.0 us
                       200 per input
``ring-loop-fifo``     64-flit FIFO      stops, 101 of 400             stops, 66 of 400
=====================  ================  ============================  ==============================

``ring-loop-mesh`` takes 162 s and ``ring-loop-switch`` 79 s on the mended
RTL, measured with the four loop targets side by side. Icarus needs about
1.3 s per simulated microsecond with traffic or without, so the 200-packet
mesh run alone takes about 110 s.

Notes
-----

With the place rule the loop runs at its bubble. With 20% nine-flit packets,
a mix that does not lock on ``e3b4a4a``, 200 packets per input take 66.5 us
on the mended RTL against 10.4 us before. Each queue now holds 14 packets of
one flit where it held over 100.

A plain FIFO of 64 flits for the die's mesh still locks, as expected of a
path without places, so ``ring-loop-fifo`` only shows its outcome. Mesh ports
wired straight to the mesh inputs (``loop_mesh_direct`` in
``ring-loop-extra``) drain on the mended RTL, as the interface says.

At half rate the transmit domain is clocked from the divider flop, so in
Icarus its edges come after the core flops of the same edge. When a head is
written into an empty escape stage at such an edge, some transmit flops see
it and others do not. We saw the seam flops launch a head that the head
window never counted, and three heads went out within 6 cycles while the
loop drained at half rate. The bench therefore drains at full rate. The
two-bridge ring has the same exposure whenever a stage empties at half rate.

Not checked: rates of 0.2% apart, resets during traffic, and the turn class.
