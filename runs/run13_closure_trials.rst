Runs 13 to 17: the merge channel, the new arbiter and the route estimate
========================================================================

These runs took the layout from the frozen RTL to the RTL with the new
request arbiter, judged at global route as far as possible. Each ran the
flow of the Makefile with ``STAGE_MARGINS=report`` at six threads, on a
build folder of its own.

=======  ==========================================  ==========================
Run      Design                                      Reached
=======  ==========================================  ==========================
13       2b9da5a (the frozen RTL, run 12's flow)     GDS and views
14       run 13 with a 36 um merge-memory channel    global route
15       arbiter by turns (6e097bb) and the channel  ECO and extraction
16       run 15 with registered bank-port decision    global route
         (c674777)
17       run 16 with the check-line prefetch          ECO and extraction
         (9dfd800)
=======  ==========================================  ==========================

Merge channel
-------------

Run 13 repeated run 12 exactly (global route -77.6 ps and 453 gcell edges
over capacity, ECO +8.1 ps). The worst path at global route was in the
tracker:

.. code-block:: text

   u_tracker.staging_data[358] -> u_tracker.t2_forward_data[102]   -77.6 ps
   net30746   drawn 39.8 um, global route 191.0 um
   net40139   drawn 51.0 um, global route 116.3 um

The tracker's flops sat west of ``u_tracker.g_merge_data[0]`` and its
datapath read and wrote pins in the 12 um channel east of that memory, so the
nets crossed the memory on M6 and were detoured around it. A 36 um channel
lets the merge datapath sit between the two memories. On the same RTL the
global-route WNS went from -77.6 to -36.2 ps and the overflowing edges from
453 to 124 (run 14). Most of the tracker's flops now sit in the channel.

The new arbiter
---------------

With the arbiter by turns (run 15), the snapshot reads' use of the bank port
depended on the write grants in the same cycle. The worst global-route paths
ran from ``u_main.encode_valid_q`` through the write grants into the bank
inputs (-91.1 ps, 515 edges over capacity). Deciding the snapshot's port from
registers (c674777) took the global route to -35.1 ps with 62 edges over
capacity (run 16), and every endpoint under -20 ps there was an SE pin, which
the func constraints no longer time. The prefetch (run 17) added about 1,500
cells. Its global route read -48.8 ps with 298 edges over capacity, again on
SE pins, and -13.6 ps on the worst other endpoint (a bank input). It routed
at -21.7 ps and ended the ECO at +6.3 ps with hold +5.9 ps and no router
marker. Run 18 (``runs/run18_final.rst``) is the same design with the
flush hold and the new constraints.

Route estimate against extraction
---------------------------------

Run 15 went on to detailed routing, where the flow's extraction read -12.7 ps
against the global route's -91.1 ps (78.5 ps apart, 27 ps allowed). Over the
146 endpoints in both lists the estimate was 16 ps pessimistic at the median.
The outliers were the write data of banks 1 and 2 (55 to 82 ps) and SE pins
of clock gates (50 ps). On the worst of them, the last net runs from a hold
buffer above bank 0 into the 5 um channel between banks 0 and 1:

.. code-block:: text

   net58639 (hold61118 -> u_cache.g_bank[1] wd_in[38])
   drawn 34.5 um; global route 91.8 um (M6 23.9, M7 31.4); detailed route 35.4 um (M2 to M5)
   stage delay: 175.5 ps estimated, 135.0 ps extracted

The global router saw the channel's mouth as full at the held-back share and
went over the macro, where the detailed router found room on M2 to M4.
Holding back less of M2 to M4 (0.15, 0.15 and 0.1 for 0.25, 0.25 and 0.2) on
run 15's database made the estimate optimistic instead: global route -74.0
ps, detailed route -117.0 ps on ``u_write.encode_data``, whose nets the
detailed router now had to detour. A region adjustment cannot give a channel
more than the layer's share: with 0 in the channels, the router's capacity on
M2 still fell (1,247,309 to 1,239,721 tracks). The held-back share stays as it
was.
