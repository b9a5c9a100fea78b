g02: the top's global route with a band of 69 um
================================================

A trial of the top's floorplan before its main run. The die height went from
165.24 to 177.12 um (``DIE_HEIGHT`` in ``flow/flow.mk``), which makes the band
under the partitions 69.12 um tall instead of 58.32 um. The run used the
committed flow of ``9848335`` in a scratch copy, the top's netlist from the
earlier synthesis (same RTL), and the routed partition's views of run c02 with
the forwarded clock's arc rewritten by ``flow/forward_clock_arc.py``. It went
through floorplan, scan swap, grid, global placement, stitching, placement and
``flow/global_route.tcl`` on 6 threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              530711        120234           22.66%             0 /  0 /  0
    M3              684689        135280           19.76%             0 /  0 /  0
    M4              527746        126532           23.98%             1 /  0 /  2
    M5              528400         50749            9.60%             0 /  0 /  0
    M6              360665        114907           31.86%             1 /  0 /  4
    M7              358605          2699            0.75%             0 /  0 /  0
    Total          2990816        550401           18.40%             2 /  0 /  6

Setup at SS in full mode with ideal clocks was +21.2 ps after placement and
-22.5 ps on global-route parasitics, against -161.5 ps in g01::

    -22.5     12     u_eq0.room_one_q$_SDFF_PP0_       u_crossbar.g_output[4].flit_q[40]$_DFF_P_/D
    -18.1     13     _43351_                           u_crossbar.g_output[0].flit_q[6]$_DFF_P_/D

Utilization is 66.7% (cells, taps and macros over the core), SLVT 7.1%.

.. image:: ../doc/images/blansko_er_congestion_g02.png
   :width: 600

The congestion map keeps a warm strip between the two inner SRAM columns but
no longer saturates there. The extra 10.8 um of band costs 6.5% of the die
area, which we take over a routing that would not close.
