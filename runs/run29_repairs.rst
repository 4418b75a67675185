Run 29: the repaired RTL with queue entries written on arrival, to GDS and the whole sign-off
=============================================================================================

Run 29 built commit dbb218b: the repaired RTL of run 28 with one change in
``queue_fifo`` (an entry is written by the arriving beat, the write index
moves on push; the W buffer and the R queue use it), an ECO that takes delay
cells off input port nets, and the cell-area goal of release 1.1 listed as
an open item in ``signoff/pending``. It ran in the working build folder, not
on a clean checkout, on a machine that started with an empty ``build/``, so
every stage from synthesis on ran in it. The stages ran with
``STAGE_MARGINS=report``; ``make signoff SIGNOFF_JOBS=6`` then built the
filled layout, the extraction, the GDS and the views, ran the whole sign-off
command with ``--record`` and the project's own checks.

Stages
------

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -36.0     -26,918   +1.1     124,731 cells, 20 of them SRAMs;
                                                38,304 flip-flops
floorplan          -84.5     -9,321    +8.7     53.1% starting utilization
global placement   -236.7    -38,113   +8.3
placement          +35.6     0         +26.6
clock tree         -142.1    -16,443   -28.3    meets -150
repair             -61.3     -3,726    -29.5    misses 0
hold               -61.3     -3,726    +10.0    misses 0 (setup)
global route       +16.9     0         +5.6     252 gcell edges over the held-back
                                                share; margin -20
detailed route     +16.7     0         +7.8     no router marker
ECO                +16.7     0         +7.8     no router marker; 4 delay cells
                                                taken off input port nets
extraction         +16.7     0         +7.8
=================  ========  ========  =======  ========================================

The clock tree stage now meets its margin (-142.1 ps against -150): the W
buffer's entry clock-gate enables no longer depend on the pop, and they are
not among the stage's worst ends.

The repair stage missed its margin of 0 at -61.3 ps, on the core reset's
fan-out into ``u_cache.line_valid``. Read on the stage's database, the worst
path runs from ``u_core_reset_sync.rst_n_out`` through eighteen repair
buffers; one of them (``load_slew51662``, BUFx6f) drives a 55.8 fF wire to
an INVx1 (``rebuffer20052``), whose line takes 359 ps with the wire. The
repair's own last figure was -11.8 ps, on another end, before the repair
buffers were taken into their regions and legalized. The hold stage repairs
hold only and kept the figure, and the global route stage's repair closed it
(+16.9 ps). The stages ran on; a run without ``STAGE_MARGINS=report`` would
have stopped at the repair stage.

The ECO's first try stopped in the final stage's flow check: the global
route stage's setup repair, which pads hold where its own changes break it
and holds no port net while it does so, had left four HB2xp67 delay cells
between ``sch_rd_data[38]``, ``[160]``, ``[193]`` and ``[217]`` and their
port buffers. The router's buffer removal refuses buffers at ports, so the
ECO now takes each such cell out in the database, moves its loads to the
port net and routes the net again, and fails if one is left. With the
routed repair's area-recovery switch on, no cell changed (its rounds began
at +7.4 ps and +16.7 ps); the switch is left off.

Area
----

The sign-off command's figure is the standard cells without fill and taps
(the ``placement`` check's survey: 26,405.6 um2 of core cells and 7.0 um2 of
tie cells). To find where the 500 um2 over run 28 come from, run 28's inputs
(commit f99275b) were built again in a second build folder with the same
thread count; every stage figure of run 28 came out again. Core cells by
stage, taps and ties left out:

=================  ==========  ==========
Stage              run 28 um2  run 29 um2
=================  ==========  ==========
placement          25,208      25,295
clock tree         25,739      25,799
repair             25,596      26,105
hold               25,724      26,230
global route       25,905      26,404
ECO                25,908      26,406
=================  ==========  ==========

The difference arises in the repair stage. Run 28's clock tree stage left 91
ends under 0 (TNS -2,078 ps), and its repair took out 2,884 buffers and
ended at +19.6 ps with 0.4% less area. Run 29's left more than 400 (TNS
-16,443 ps), 367 of the worst 400 of them ``u_cache.plru`` and
``u_cache.line_valid``, which the core reset clears synchronously through a
buffer tree from ``u_core_reset_sync.rst_n_out``; its repair took out 541
buffers, put in 1,141 and did not close (see Stages). The hold and global
route stages then added about 300 um2 in both runs. The netlists differ by
14 um2 after synthesis. The core reset's one-cycle fan-out into the check
cache's valid and PLRU bits is thus what decides the repair's area, and runs
26 and 29 were lost on it; giving the cache its own copy of the synchronized
reset, or registering the reset once more near the cache, would shorten it.
Neither was made, since the repairs admit no other RTL work.

Sign-off
--------

``make signoff SIGNOFF_JOBS=6`` ran the whole sign-off command (3 h 5 min)
and then the own checks. The command's verdict:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3364 s
         fail slew/func/SS: 2 pins over; worst u_axi.u_w_buffer.g_gated.g_entry[2].u_entry_gate.u_icg/SE
         0.3239 ns (at most 0.32), u_axi.u_w_buffer.g_gated.g_entry[0].u_entry_gate.u_icg/SE 0.3205 ns (at most 0.32)
         fail slew/shift/SS: the same two pins
   OPEN  goals        14 of 15 items passed
   SIGNOFF FAIL chambal_iecc (not signed off): 26 passed; failed: electrical; open: goals

Every other check passed: lock, design, size, structure, bench, coverage,
placement, crossings, equiv, grid, rtl, lvs, gatesim, parasitics, slack,
corners, power, drc, mutants (93.3% and 80%, the same six survivors),
exceptions, constrained, clocks, sdc, macros, ir and routing. Figures:
setup slack +24.0 ps (func, SS), hold +7.5 ps (FF, est.), power 170.4 mW
(est.), cell area 26,413 um2 (open item), die 64,843 um2, bench figures
those of release 1.1. ``runs/signoff.csv`` holds this run's record.

The slew misses are on the scan-enable inputs of two of the W buffer's
entry clock gates, 1.2% and 0.2% over the limit. The ECO repairs the scan
enable's tree once with the case analysis lifted, and these two pins were
left just over; they were not traced further in this run.

Own checks: the floorplan check (with the chain tracer that follows HB
delay cells), lockstep, SLVT share, scan shift of all 16 chains, the
four-state run, ``correlation-wns``, port-register clocks, utilization,
``check-liberty`` at SS, TT and FF, ``check-lef``, lockstep separation and
the netlist read passed; ``correlation-rc`` failed, as on every run (open
row of ``signoff/pending``).

The queue assertions were seen to fail: with the W buffer's entry write
tied low in a scratch copy, ``test=latency`` of ``make bench-assert`` failed
on the first; tied high, eleven of the twelve runs failed on the second.
The committed RTL passes all twelve runs with assertions.
