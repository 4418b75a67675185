Run 28: the repaired RTL to GDS and the whole sign-off
======================================================

Run 28 built commit fa8c58d: the repaired RTL of release 1.1 with the
W-channel error events registered before the log (run 27), and hold repair
that leaves the input ports' nets alone. It ran in the working build folder,
not on a clean checkout. The stages from synthesis to the ECO repeat run 27's
up to the hold stage; the clock tree stage missed its margin there and the
stages ran with ``STAGE_MARGINS=report``, which let them carry on past it.
``make signoff SIGNOFF_JOBS=6`` then built the filled layout, the
extraction, the GDS and the views, ran the whole sign-off command with
``--record`` at six checks at a time, and the project's own checks.

Stages
------

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -33.0     -5,854    +0.7     124,728 cells, 20 of them SRAMs;
                                                38,304 flip-flops
floorplan          -111.2    -23,400   +12.7    53.1% starting utilization
global placement   -231.0    -16,217   -0.7
placement          +46.5     0         +26.2
clock tree         -168.7    -2,078    -33.9    misses its margin of -150 ps
repair             +33.4     0         -33.7
hold               +13.7     0         +10.1
global route       -19.6     -19.6     +9.1     228 gcell edges over the held-back
                                                share; margin -20
detailed route     +24.4     0         +7.7     no router marker
ECO                +24.4     0         +7.7     no router marker
extraction         +24.4     0         +7.7
=================  ========  ========  =======  ========================================

The clock tree stage missed its margin by 18.7 ps on two clock-gate enables
of the W buffer's entries, as in run 27 (``runs/run27_event_register.rst``),
and the repair stage closed them. Every other stage met its margin, the
global route by 0.4 ps. The final stage's flow checks were clean: every data
input drives its port buffer only.

Area
----

The sign-off command's ``goals`` check, run on its own on this layout with
``placement`` (``--only lock,design,placement,goals``), fails on
``cell_area_um2``:

.. code-block:: text

   fail cell_area_um2: 25915 (at most 25900)
   figures: die_area_um2=64843 core_area_um2=62533 cell_area_um2=25915

That is 140 um2 more than release 1.1's layout (run 23, 25,775 um2). The
synthesized cells with their scan growth grew by 71 um2 (23,243 to 23,314
um2), and the rest is repair and hold cells. The repair's area-recovery mode
on the ECO's database, timed on global-route estimates (-17.6 ps there),
recovered 0.3 um2. The bench figures that the other goals name are those of
release 1.1 (``make bench``), and the die is unchanged (64,843 um2).

Sign-off
--------

The whole sign-off run started at 00:23 and was stopped at 03:54 (3 hours 31 minutes into it), when the
time for this work ran out, while its two audit sessions (func and shift at
SS, one thread each, from 1 hour 30 minutes into the run) were still running.
By then 20 checks had passed and none had failed; ``exceptions``,
``constrained``, ``clocks``, ``sdc``, ``macros``, ``ir``, ``routing`` and
``goals`` had not ended, and the project's own checks, which ``make
signoff`` runs after the command, had not started. The log up to the stop:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 100 s
   PASS  structure    7 of 7 items passed, 148 s
   PASS  bench        16 of 16 items passed, 148 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  placement    4 of 4 items passed, 502 s
   PASS  crossings    5 of 5 items passed, 607 s
   PASS  equiv        6 of 6 items passed, 635 s
   PASS  grid         7 of 7 items passed, 897 s
   PASS  rtl          7 of 7 items passed, 2889 s
   PASS  lvs          7 of 7 items passed, 3285 s
   PASS  gatesim      24 of 24 items passed, 4159 s
   PASS  electrical   13 of 13 items passed, 5266 s
   PASS  parasitics   3 of 3 items passed, 5275 s
   PASS  slack        42 of 42 items passed, 5292 s
   PASS  corners      11 of 11 items passed, 5293 s
   PASS  power        4 of 4 items passed, 5413 s
   PASS  drc          3 of 3 items passed, 5436 s
   PASS  mutants      2 of 2 items passed, 5527 s

The worst paths in the reports of the passed ``slack`` check:

=================  ===========  =======================================================
Item               Slack        Path
=================  ===========  =======================================================
setup, func, SS    +33.9 ps     ``axi_wvalid`` to ``u_axi.w_in_data[24]``
hold, func, FF     +5.0 ps      ``u_cache.fill_data[155]`` to the data bank 2 SRAM
                                (est.: the SRAM views are typical only)
setup, shift, SS   +2,172.9 ps  ``u_safety.request_addr[4]`` to ``u_safety.core_rdata[13]``
=================  ===========  =======================================================

The crossing check passed with the safety unit's repaired handshake, whose
qualified entry (``u_safety.core_rdata`` and ``core_error`` held for the
whole handshake) is now true, and the equivalence, gate-level, LVS and DRC
checks passed on the repaired netlist and layout. ``runs/signoff.csv`` still
holds run 23's record, because this run wrote none.
