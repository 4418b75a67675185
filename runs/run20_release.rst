Run 20: the release run
=======================

A clean checkout of aa5126a, with an empty ``build/``, went through
``make signoff SIGNOFF_JOBS=5`` on an otherwise idle machine: every stage to
GDS and the hand-off views, the whole sign-off command with ``--record``,
then the project's own checks. The flow took 18 minutes on six threads, the
sign-off command 3 hours 29 minutes at five checks at a time, and the own
checks 8 minutes (3 hours 54 minutes in all).

aa5126a differs from run 19's 86d5198 in the documents, the list of open
items and one flow rule: the global route now reports the gcell edges over
the held-back share and carries on, where it used to stop (runs 18 and 19
carried on past it with ``STAGE_MARGINS=report``). Every stage's figures
equal run 19's, so the layout is run 19's.

Stages
------

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -40.0               +1.1     layout estimate; 128,325 cells,
                                                20 of them SRAMs; 40,552 registers
placement          +28.4     0         +25.4
clock tree         -83.5     -1,587    -41.3
repair             +32.5     0         -40.4
hold               +17.7     0         +10.0
global route       -1.1      -1.1      +5.7     379 gcell edges over the held-back
                                                share, up to 4 tracks
detailed route     +1.7      0         +6.1     no router marker
ECO                +6.4      0         +10.2    59.4% utilization, no router marker
=================  ========  ========  =======  ========================================

Sign-off
--------

The whole run ended in ``SIGNOFF PASS chambal_iecc: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and wrote its
21 figures to ``runs/signoff.csv`` (``--record``; the record check compares
nothing on the run that writes the file). Excerpt of the run's log, with the
time at which each check ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 111 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  structure    7 of 7 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 954 s
   PASS  crossings    5 of 5 items passed, 1187 s
   PASS  placement    4 of 4 items passed, 1479 s
   PASS  rtl          7 of 7 items passed, 2596 s
   PASS  gatesim      24 of 24 items passed, 2962 s
   PASS  lvs          7 of 7 items passed, 3238 s
   PASS  grid         7 of 7 items passed, 3458 s
   PASS  electrical   13 of 13 items passed, 4472 s
   PASS  parasitics   3 of 3 items passed, 4487 s
   PASS  slack        42 of 42 items passed, 4508 s
   PASS  corners      11 of 11 items passed, 4511 s
   PASS  power        4 of 4 items passed, 4514 s
   PASS  drc          3 of 3 items passed, 5240 s
   PASS  mutants      2 of 2 items passed, 5402 s
   PASS  exceptions   3 of 3 items passed, 10582 s
   PASS  constrained  19 of 19 items passed, 10586 s
   PASS  clocks       16 of 16 items passed, 10586 s
   PASS  sdc          21 of 21 items passed, 10590 s
   PASS  macros       23 of 23 items passed, 10618 s
   PASS  ir           2 of 2 items passed, 11116 s
   PASS  routing      6 of 6 items passed, 12562 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_read_gbytes_per_s=35.204 bench_write_gbytes_per_s=35.204
     bench_partial_cycles_per_line=3.875 bench_cold_partial_cycles_per_line=4.361
     bench_read_latency_cycles=6 bench_lockstep_report_cycles=4
     bench_read_stream_gbytes_per_s=27.478 bench_write_stream_gbytes_per_s=27.577
     synth_cells=1.283e+05 die_area_um2=66762 core_area_um2=64418
     cell_area_um2=28174 wire_length_um=1.8984e+06 power_mw=167.27
     period_ns=0.909 setup_slack_ns=0.009179 hold_slack_ns=0.009587
     timed_endpoints=1.6716e+05 exceptions=20 excepted_endpoints=5300
     max_delays_ns=13.909
   SIGNOFF PASS chambal_iecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths, from the slack check's items:

=================  ===========  =======================================================
Item               Slack        Path
=================  ===========  =======================================================
setup, func, SS    +9.2 ps      ``axi_rready`` to ``u_axi.axi_rdata[15]``
hold, func, SS     +22.6 ps     ``u_tracker.t3_valid`` to ``u_write.side_merge``
hold, func, TT     +17.4 ps     ``u_sched.kept_index[7]`` to ``u_sched.kept_index[4]`` (SI)
hold, func, FF     +9.6 ps      ``u_compare.group_mismatch[2]`` to ``u_compare.main_delay_1[39]``
                                (SI)
setup, shift, SS   +2,160.8 ps
=================  ===========  =======================================================

The notes that the command printed say what it left out or estimated: paths
that touch an SRAM rest on typical-only views (estimates); the power of the
SRAMs, and so the power and the drop, are estimates; the activity comes from
a run without cell delays, so glitch power is left out; one set of RC rules
serves every corner; the kit has no LVS deck, so the GDS's metal and vias
were traced to the cells' pins and no device was extracted; the SRAMs are
black boxes in DRC and LVS; the DRC deck ran on 141 of the die's 703
windows, and 222,806 markers in 15 rules that stock blocks break too were
not judged; equivalence was proved with ``scan_en = 0`` and ``scan_mode =
0``, and 69 of 124,079 compare points of the RTL check rest on 20,000
random cycles; ``apb_presetn`` and ``rst_n`` are timed by ``set_max_delay``
alone; six mutants survive, each argued in the verification plan.

The audit sessions (func and shift at SS) ran from 1 hour 16 minutes to
2 hours 56 minutes into the run, at one thread each, under ``patience = 3``.

Timing models against the layout
--------------------------------

``check-liberty`` times each corner's model alone and the flat layout at the
same corner under the same boundary (each port from its own clock edge, no
outside delay, no driving cell, the load of the constraints), and compares
the setup and hold of every input and the clock-to-output of every output.
Excerpt of its output in this run; the model and flat columns give the
worst figure of each interface, the next column the largest difference of
any one port:

.. code-block:: text

   Liberty model against flat timing at SS, tolerance 5.0 ps
   ================  =====================  =====  =========  =========  =====================  ======
   Interface         Figure                 Ports  Model ps   Flat ps    Largest difference ps  Result
   ================  =====================  =====  =========  =========  =====================  ======
   west AXI          setup                  443    57.3       53.2       +4.1                   pass
                     hold                   443    296.1      296.1      +0.0                   pass
                     clock to output        320    724.4      724.4      -1.1                   pass
                     clock to output, min   320    469.3      470.4      -2.3                   pass
   east scheduler    setup                  301    57.2       57.2       +0.6                   pass
                     hold                   301    301.2      301.2      -0.0                   pass
                     clock to output        370    783.5      783.6      -2.1                   pass
                     clock to output, min   370    514.6      515.4      -1.3                   pass
   north APB         setup                  52     828.1      828.1      +0.0                   pass
                     hold                   52     -93.9      -93.9      -7.6                   FAIL
                     clock to output        38     841.1      840.5      +0.7                   pass
                     clock to output, min   38     479.4      479.5      -0.8                   pass
   north fault       clock to output        5      778.9      778.9      +0.6                   pass
                     clock to output, min   5      628.9      629.0      -0.5                   pass
   south test        setup                  15     42.6       42.6       +0.0                   pass
                     hold                   15     275.0      274.9      +0.0                   pass
                     clock to output        16     804.7      804.6      +0.6                   pass
                     clock to output, min   16     496.4      496.5      -0.7                   pass
   ================  =====================  =====  =========  =========  =====================  ======
   apb_pwdata[25] hold: model -240.4 ps, flat -232.9 ps
   FAIL: 1 port figures differ by more than 5.0 ps or lack a side

At TT and FF every figure lies within 5 ps: the largest differences are
4.8 ps at TT and 2.0 ps at FF, both on the hold of an APB input. The SS miss
is the open row ``check_liberty``. Its cause, from the flat layout at SS
(``report_checks -path_delay min`` from the port, six paths to its worst
endpoint):

.. code-block:: text

   apb_pwdata[25] (input)   u_safety.request_parity_error$_DFFE_PP_/D   232.88
   apb_pwdata[25] (input)   u_safety.request_parity_error$_DFFE_PP_/D   232.95
   apb_pwdata[25] (input)   u_safety.request_parity_error$_DFFE_PP_/D   240.45
   apb_pwdata[25] (input)   u_safety.request_parity_error$_DFFE_PP_/D   241.71
   apb_pwdata[25] (input)   u_safety.request_parity_error$_DFFE_PP_/D   246.14
   apb_pwdata[25] (input)   u_safety.request_parity_error$_DFFE_PP_/D   255.52

The first two pass through the output-to-output arc (``CON`` to ``SN``) of
a full adder (``FAx1``) in the parity tree of the APB write request, the
first through ``_113450_`` and the second through ``_113451_``; the third
and fourth pass through the same two cells from input to ``SN`` only. The model's hold table at zero slew holds -240.45 ps rising
and -241.71 ps falling, the third and fourth paths, so the model writer
leaves the paths through that arc out.

Own checks
----------

The own checks that ``make signoff`` ran after the sign-off command, on this
run's final layout, with the sign-off command's extraction at SS:

=======================  ===========================================================
Check                    Result
=======================  ===========================================================
floorplan, separation    pass (fixed outline; 15 chains of 2,697 flops and one of 91)
SLVT share               pass, 8,488 of 166,177 cells, 5.1% (limit 28%)
scan shift               pass, 16 chains shift as stitched
four-state run           pass
correlation-rc           fail, 54.6% of 26,797 nets over 20 um within 10% (90%
                         needed); median ratio 1.045, 10% below 0.890, 10% above
                         1.237
correlation-wns          pass, global route -1.1 ps, extracted +1.7 ps, 2.8 ps apart
                         (limit 27 ps)
port-register clocks     pass
utilization              pass, 55.2% (limit 70%)
check-liberty            TT and FF pass; SS fails on one of 1,563 port figures, the
                         hold of ``apb_pwdata[25]`` (model -240.4 ps, flat -232.9 ps,
                         7.6 ps apart, 5 ps allowed)
check-lef                pass: pins on M4 (west, east) and M5 (north, south), M1 to
                         M7 blocked over the whole outline, 32 VDD and 33 VSS pin
                         shapes on M9
lockstep-separation      pass, gap 12.04 um between ``u_check`` and ``u_main``;
                         6 clock, 7 reset, 13 scan and 2,256 data nets join both
                         copies
=======================  ===========================================================

The two misses are the open rows ``correlation_rc`` and ``check_liberty`` of
``signoff/pending``, with the same figures as on runs 18 and 19.
