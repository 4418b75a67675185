Run 23: the release run of release 1.1
======================================

A clean checkout of b8c99eb, with an empty ``build/`` and an empty home
folder, went through ``make signoff``: every
stage to GDS and the hand-off views, the whole sign-off command with
``--record`` at four checks at a time, then the project's own checks. The
flow and the views took 20 minutes, the sign-off command 4 hours 13 minutes
and the own checks 8 minutes (4 hours 41 minutes in all). The two audit
sessions of the sign-off command (func and shift at SS, one thread each)
ran from 1 hour 18 minutes to 3 hours 38 minutes into it. The machine was
not idle: during the sign-off command it also synthesized release 1.0 and
ran CI once, so these times are not a benchmark.

b8c99eb differs from run 22's inputs (fe95258, with the nets of the split
adders renamed) only in documents and in a bench that CI does not run
(``make read-beside-partial``), and every stage figure below equals run 22's.

Stages
------

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -35.0     -8,140    -9.4     124,414 cells, 20 of them SRAMs;
                                                38,249 flip-flops
floorplan          -87.3     -18,936   +4.5     53.0% starting utilization; 33 adders
                                                split, 1,154 nets buffered for each copy
global placement   -215.2    -41,498   -5.6
placement          +13.7     0         +25.1
clock tree         -101.3    -2,014    -34.2
repair             +17.0     0         -34.3
hold               +15.7     0         +10.0
global route       +5.3      0         +7.2     287 gcell edges over the held-back
                                                share
detailed route     +11.9     0         +5.0     no router marker
ECO                +11.8     0         +10.1    57.3% utilization, no router marker
=================  ========  ========  =======  ========================================

Every stage met its margin.

Sign-off
--------

The whole run ended in ``SIGNOFF PASS chambal_iecc: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` and wrote its
21 figures to ``runs/signoff.csv`` (``--record``). Excerpt of the run's log,
with the time at which each check ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 126 s
   PASS  structure    7 of 7 items passed, 172 s
   PASS  bench        16 of 16 items passed, 228 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  placement    4 of 4 items passed, 475 s
   PASS  crossings    5 of 5 items passed, 727 s
   PASS  equiv        6 of 6 items passed, 1191 s
   PASS  rtl          7 of 7 items passed, 2931 s
   PASS  lvs          7 of 7 items passed, 3475 s
   PASS  gatesim      24 of 24 items passed, 4139 s
   PASS  grid         7 of 7 items passed, 4169 s
   PASS  electrical   13 of 13 items passed, 4396 s
   PASS  parasitics   3 of 3 items passed, 4420 s
   PASS  slack        42 of 42 items passed, 4438 s
   PASS  corners      11 of 11 items passed, 4439 s
   PASS  power        4 of 4 items passed, 5146 s
   PASS  drc          3 of 3 items passed, 7436 s
   PASS  mutants      2 of 2 items passed, 8067 s
   PASS  exceptions   3 of 3 items passed, 13087 s
   PASS  constrained  19 of 19 items passed, 13089 s
   PASS  clocks       16 of 16 items passed, 13089 s
   PASS  sdc          21 of 21 items passed, 13093 s
   PASS  macros       23 of 23 items passed, 13093 s
   PASS  ir           2 of 2 items passed, 13334 s
   PASS  routing      6 of 6 items passed, 15061 s
   PASS  goals        15 of 15 items passed, 0 s
   figures: bench_read_gbytes_per_s=35.204 bench_write_gbytes_per_s=35.204
     bench_partial_cycles_per_line=3.875 bench_cold_partial_cycles_per_line=4.361
     bench_read_latency_cycles=6 bench_lockstep_report_cycles=4
     bench_read_stream_gbytes_per_s=27.478 bench_write_stream_gbytes_per_s=27.577
     synth_cells=1.2439e+05 die_area_um2=64843 core_area_um2=62533
     cell_area_um2=25775 wire_length_um=1.9565e+06 power_mw=168.36
     period_ns=0.909 setup_slack_ns=0.016232 hold_slack_ns=0.009979
     timed_endpoints=1.5795e+05 exceptions=20 excepted_endpoints=5300
     max_delays_ns=13.909
   SIGNOFF PASS chambal_iecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command's ``synth_cells`` (124,394) counts the synthesized
netlist without its 20 SRAMs; the synthesis report's 124,414 counts them.
The goals of release 1.1 pass: ``cell_area_um2`` 25,775 um2 against at most
25,900 (8.5% under run 20's 28,174), and the die 64,843 um2 within the
locked goal.

The worst paths, from the slack check's items:

=================  ===========  =======================================================
Item               Slack        Path
=================  ===========  =======================================================
setup, func, SS    +16.2 ps     ``axi_wvalid`` to ``u_axi.w_in_data[156]``
hold, func, SS     +26.8 ps     ``u_sched.g_write_entry[0].entry[40]`` to
                                ``entry[34]`` (SI)
hold, func, TT     +16.0 ps     the same path
hold, func, FF     +10.0 ps     ``u_sched.kept_join[0]`` to ``u_tracker.entry_beats[63]``
                                (SI)
setup, shift, SS   +2,170.9 ps  ``u_safety.request_addr[6]`` to ``u_safety.core_rdata[5]``
=================  ===========  =======================================================

Other figures of the report: static drop 1.47% on VDD (10.3 mV at a clock
leaf buffer) and 1.47% on VSS (at a tag SRAM), both estimates and within the
3% limit; 0 DRC violations, with 211,513 markers in 14 rules that stock
blocks break too not judged; 0 opens, shorts and routing violations on
155,994 signal nets; coverage 99.5% of lines and 98.9% of branches;
mutants 93.3% and 80.0% caught by the design's own bench.

The notes that the command printed say what it left out or estimated: paths
that touch an SRAM rest on typical-only views (estimates); the power of the
SRAMs, and so the power and the drop, are estimates; the activity comes from
a run without cell delays, so glitch power is left out; one set of RC rules
serves every corner; the kit has no LVS deck, so the GDS's metal and vias
were traced to the cells' pins and no device was extracted; the SRAMs are
black boxes in DRC and LVS; the DRC deck ran on 137 of the die's 684
windows; equivalence was proved with ``scan_en = 0`` and ``scan_mode = 0``;
``apb_presetn`` and ``rst_n`` are timed by ``set_max_delay`` alone; six
mutants survive, each argued in the verification plan. The DRC deck passed
with the HB delay cells that hold repair uses.

Cells and flip-flops by unit
----------------------------

``scripts/cells_by_unit.py`` on the synthesized netlists of release 1.0
(commit 84a10c3, synthesized again on this machine; its count equals run
20's) and of run 23:

.. code-block:: text

   unit                   cells    flops     cells    flops  cells +/-  flops +/-
   (flat)                70,833        0    69,259        0     -1,574         +0
   u_read                 8,644    8,580     8,676    8,580        +32         +0
   u_compare              7,721    3,118     7,721    3,118         +0         +0
   u_main                 6,785      731     6,768      731        -17         +0
   u_check                6,785      731     6,768      731        -17         +0
   u_axi                  5,911    5,895     5,911    5,895         +0         +0
   u_tracker              7,849    7,770     5,514    5,467     -2,335     -2,303
   u_sched                4,824    4,784     4,824    4,784         +0         +0
   u_write                4,099    4,083     4,099    4,083         +0         +0
   u_cache                3,490    3,476     3,490    3,476         +0         +0
   u_safety               1,380    1,380     1,380    1,380         +0         +0
   u_core_reset_sync          2        2         2        2         +0         +0
   u_apb_reset_sync           2        2         2        2         +0         +0
   total                128,325   40,552   124,414   38,249     -3,911     -2,303

The first pair of columns is release 1.0, the second release 1.1. The
counts include the 20 SRAMs (14 in ``u_cache``, six in ``u_tracker``).
``(flat)`` is the logic that synthesis builds across the units' borders and
names after no unit; which unit's logic it lost was not traced. Every
flip-flop saved is in ``u_tracker``: the 32 entries' check words and
parities, which now live in read contexts 32 to 63 (Chambal-IECC microarchitecture, section Release 1.1). ``u_read``, which holds
the read contexts, gains 32 cells and no flip-flop.

Power on the workload
---------------------

``scripts/power_by_group.py`` on the sign-off power check's instance table
(workload ``test=workload``, mode func, TT). Run 20's column is the same
grouping of run 20's table, made before the script was committed; the
script gives the figures of that grouping on run 23's table to the last
digit:

=========================  ==========  ==========  ==========
Group (mW, est.)           Run 20      Run 23      Change
=========================  ==========  ==========  ==========
SRAM macros                67.80       67.80       0.00
flip-flops                 30.21       30.10       -0.11
logic                      12.95       13.84       +0.89
clock tree                 12.50       13.59       +1.08
buffers and delay cells    5.38        4.65        -0.73
clock gates                0.42        0.38        -0.04
sum of instances           129.27      130.36      +1.09
=========================  ==========  ==========  ==========

The sign-off figure ``power_mw`` is 168.36 mW against run 20's 167.27 mW
(est.), 1.09 mW more, the same rise as the sum of the instances; the rest of
the figure is the SRAMs' power that the configuration adds
(``power.macro_mw``), equal in both runs.

The rise is in the clock tree and the logic. The 2,303 flip-flops saved held
the tracker's check-word snapshots, which load only when an entry takes a
snapshot and sit behind their own clock gates, so their removal saves
0.11 mW. The routed wire grew from 1,898,390 um to 1,956,468 um (+3.1%) on
the smaller die, which raises the switching power of the logic, and the
clock tree, built again on the new outline with the scan chains along clock
leaves, draws 1.08 mW more. Which change of release 1.1 adds how much of the
clock tree's power was not separated by a run. Fewer hold and scan enable
buffers save 0.73 mW. The macro figure of the report (105.80 mW) is the
SRAMs' 67.80 mW of instance power plus the configuration's 38.0 mW.

Own checks
----------

The own checks that ``make signoff`` ran after the sign-off command, on run
23's final layout, with the sign-off command's extraction at SS:

=======================  ===========================================================
Check                    Result
=======================  ===========================================================
floorplan, separation    fail in the release run, 35,434 faults: the check's
                         scan-chain tracer followed only buffers and inverters, and
                         the hold repair of release 1.1 puts HB delay cells on scan
                         paths. Fixed in the check (0147edb); on run 23's layout it
                         then passes (15 chains of 2,544 flops on ``clk``, the last
                         of 2,536, and one of 91 on ``apb_pclk``), and the planted
                         broken chain still fails it
lockstep regions         pass, regions 12.04 um apart, 7,815 and 7,803 cells
SLVT share               pass, 11,525 of 150,785 cells, 7.6% (limit 28%)
scan shift               pass, 16 chains shift as stitched
four-state run           pass
correlation-rc           fail, 59.9% of 28,316 nets over 20 um within 10% (90%
                         needed); median ratio 1.017, 10% below 0.869, 10% above
                         1.188
correlation-wns          pass, global route 7.1 ps, extracted 11.9 ps, 4.8 ps apart
                         (limit 27 ps)
port-register clocks     pass
utilization              pass, 52.4% (limit 70%)
check-liberty            pass at SS, TT and FF, every port figure within 5 ps; the
                         largest difference is 2.1 ps (SS, clock to output of the
                         scheduler interface)
check-lef                pass: 357.912 x 181.170 um, pins on M4 (west, east) and M5
                         (north, south), M1 to M7 blocked over the whole outline,
                         32 VDD and 32 VSS pin shapes on M9
lockstep-separation      pass, gap 12.04 um; no clock net, one reset net, 14 scan
                         nets and 2,154 data nets join both copies; no cell of one
                         copy drives the other
netlist read             pass, Yosys reads the final netlist
=======================  ===========================================================

``make own-checks`` from commit 0147edb, run again on run 23's build folder
without rebuilding anything, gave every result of the table again with the
floorplan check passing: every own check passes on run 23's layout except
``correlation-rc``. ``make read-context`` and ``make context-pressure``
passed on the same RTL from that commit.

The one miss is the open row ``correlation_rc`` of ``signoff/pending``, with
run 22's figures. ``check-liberty``, release 1.0's second miss, passes: the
adders on port paths are split into plain gates, so no cell with an
output-to-output arc lies on a path from or to a port. The split costs
9.6 um2 (33 adders, run 22).

Global route overflow
---------------------

As on run 22, the global route leaves 287 gcell edges over the share held
back for the detailed router, which then leaves no marker; the cause and the
three floorplan trials are in ``runs/run22_release11_closure.rst``.
