Run 2: size and worst paths after the first pipelining fixes
============================================================

Synthesis of the reworked RTL gave 163,950 cells and 39,915 registers, 3.2
times the planned 51,000 cells. The estimate of the layout misses the clock by
114 ps:

.. code-block:: text

   Note: [FLOW-040] 163950 cells, 39915 of them registers, area 33819.0; the clock
   of 909 ps is missed by 114 ps, at clk, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from sch_req_ready to
   u_write.elb_state[4]$_DFFE_PP_/D

Diagnosis
---------

The worst paths by ideal timing, before any buffering (``make rtl-paths``):

========  =====  =========================================  ===========================================
Slack ps  Depth  From                                       To
========  =====  =========================================  ===========================================
-380      4      ``u_cache.c_tag[15]``                      ``u_cache.g_tag[0..3]`` write data
-286      13     ``u_cache.fill_slot[0]``                   ``u_cache.parity_shot_done``
-197      11     port ``axi_bready``                        ``u_axi.axi_bpar``
-194      13     ``u_sched.snap_refetch``                   ``u_cache.g_bank[0..7]`` address
-180      10     ``u_cache.fill_slot[0]``                   ``u_cache.g_bank[0..7]`` address
========  =====  =========================================  ===========================================

The first is one adder output that drives the write data of all four tag
memories unbuffered, so it resolves with buffering in placement. The others
are logic depth in front of the macro address pins and a parity tree behind a
port, which placement cannot mend.

Decision
--------

The run stays at synthesis. Placement of the full RTL waits for a netlist of
under 90,000 cells, and the list of worst paths went to the RTL's author.
