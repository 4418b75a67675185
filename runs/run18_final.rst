Run 18: the closure run on the final RTL, and run 19's enable-tree ECO
======================================================================

A clean checkout of 9e1a6b4 (the arbiter by turns, the registered bank-port
decision, the check-line prefetch, the flush hold, and the constraints that
hold the scan enable low in the functional mode) went through every stage to
GDS and the hand-off views with ``STAGE_MARGINS=report``. The checkout was
then moved to 9d1d0ef, which changes only the bench and the verification
plan, so that no stage ran again, and ``make signoff`` ran the whole sign-off
command at five checks at a time. The flow took 35 minutes on six threads on
a loaded machine.

Stages
------

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -40.0               +1.1     layout estimate; 128,325 cells,
                                                20 of them SRAMs; 40,552 registers
floorplan          -109.0    -9,781    +10.2    53.1% starting utilization
global placement   -180.3    -15,209   -5.2
placement          +28.4     0         +25.4
clock tree         -83.5     -1,587    -41.3
repair             +32.5     0         -40.4
hold               +17.7     0         +10.0
global route       -1.1      -1.1      +5.7     379 gcell edges over the held-back share
detailed route     +1.7      0         +6.1     no router marker
ECO                +6.8      0         +10.2    59.4% utilization, no router marker
=================  ========  ========  =======  ========================================

Every stage met its margin. The global route ended with 379 gcell edges over
the held-back share, all with free tracks, which the stage reports as a fault
and which ``STAGE_MARGINS=report`` carried on; detailed routing then left no
marker. The congestion picture (``doc/images/chambal_iecc_congestion.png``)
shows them beside ``u_tracker.g_merge_data[0]`` and in the lockstep column
above the west banks.

Correlation of the global-route estimate (``make correlation-wns``, flow
extraction of the detailed routes):

.. code-block:: text

   CORRELATION WNS estimate -1.1 ps, extracted 1.7 ps, difference +2.8 ps (limit 27 ps)
   CORRELATION WNS PASS

Timing of the flow against sign-off
-----------------------------------

``make final-timing`` times each mode at each corner in a session of its own
on the flow's extraction, as the sign-off command does on its own:

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Flow setup ps    Sign-off setup   Flow hold ps     Sign-off hold
=====  ======  ===============  ===============  ===============  ===============
func   SS      +6.8             +10.5            +25.0            +25.3
func   FF      +228.3           +228.4           +10.2            +9.6
shift  SS      +2,158.2         +2,161.0         +25.0            +25.3
shift  FF      +2,517.1         +2,522.3         +10.2            +9.6
=====  ======  ===============  ===============  ===============  ===============

The flow's setup is within 3.7 ps of sign-off's and its hold within 0.6 ps.
The reference register of the port budgets is now picked at one corner in
both, so the 12 to 14 ps of run 12 are gone.

Sign-off
--------

The whole sign-off run of run 18 was ended after 2 hours 11 minutes by the
machine's out-of-memory killer, while two audit sessions of its own, two
``--only`` runs on run 19 and a CI run shared the machine's 48 GB. Its
process held 12.8 GB. The checks that had reported by then:

======================  =======  ===============================================
Check                   Result   Report
======================  =======  ===============================================
lock, design, size      pass
bench, coverage         pass     16 of 16 bench items, with the bench of 9d1d0ef
structure, placement    pass
crossings, equiv, rtl   pass     5 of 5 crossings; equivalence proved with
                                 ``scan_en = 0``
grid, gatesim           pass     24 of 24 gate-level bench items
power, parasitics       pass
corners, lvs, mutants   pass     mutants 27 of 30 and 16 of 20
drc                     pass     141 of the die's 703 windows, as the deck draws
slack                   fail     every path met (func SS setup +10.5 ps, hold
                                 +25.3 ps at SS and +9.6 ps at FF; shift SS
                                 setup +2,161 ps); the pending row for the
                                 scan enable's miss of run 12 was no longer
                                 needed, and the run fails a row under which
                                 nothing fails
electrical              fail     28 pins over the 320 ps slew limit in func and
                                 shift at SS, all on the scan enable's tree
                                 (``u_write`` and ``u_tracker`` clock-gate test
                                 enables, worst 398 ps)
======================  =======  ===============================================

Not reported: sdc, exceptions, constrained and clocks (the audit sessions had
run 40 minutes of the two hours they take), routing (its first tile had not
started), ir, macros, goals, faults, levels and record, so no
``runs/signoff.csv`` row came from this run.

The slew misses came with the constraints that hold the scan enable low in
the functional mode: the repairs leave a held net alone, while sign-off
checks its slew. Run 12, which still timed the enable, had none.

Run 19: the enable tree repaired by ECO
---------------------------------------

The ECO stage now repairs design rules once with the enable's case analysis
lifted (86d5198), on run 18's antenna-stage database, then runs its usual
repair on extracted wires and the router's checker:

.. code-block:: text

   repair_design: 43 cells resized, 34 buffers added, 33 nets repaired
   ROUTE 0 markers after the ECO
   STAGE eco: WNS 6.4 ps, TNS 0.0 ps, hold 10.2 ps, utilization 59.4%

``signoff run --only electrical,slack`` on run 19 (its own output folder):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row chambal_iecc:slack: remove the row
   figures: period_ns=0.909 setup_slack_ns=0.009179 hold_slack_ns=0.009587

Every path of run 19 meets timing (setup +9.2 ps at SS, hold +9.6 ps at FF),
and the enable tree's worst slew is 280 ps against the 320 ps limit.

``signoff run --only routing,ir,macros`` on run 19 (its own output folder),
with ideal supplies on the M9 pin shapes and 167 mW in the power run:

.. code-block:: text

   PASS  macros       23 of 23 items passed
   PASS  ir           2 of 2 items passed
   VDD  Worstcase IR drop: 8.96e-03 V  Percentage drop: 1.28 %
   VSS  Worstcase IR drop: 9.96e-03 V  Percentage drop: 1.42 %
   PASS  routing      6 of 6 items passed, 4636 s
   figures: wire_length_um=1.8984e+06

The routing check took 77 minutes: it re-checks each tile with markers at
its boundary piece by piece, four to five minutes a piece.

Own checks
----------

=======================  ======  ===========================================
Check                    Run     Result
=======================  ======  ===========================================
floorplan, separation    18      pass (fixed outline, 16 chains, gap 12.04 um)
SLVT share               18      5.1% (limit 28%)
utilization              18      55.2% (limit 70%)
port-register clocks     18      pass, at most 21.9 ps of skew per group
scan shift               18      pass, 16 chains shift as stitched
four-state run           18      pass
correlation-wns          18      pass, 2.8 ps apart (limit 27 ps)
correlation-rc           18      fail, 54.6% within 10% (90% needed)
check-lef                19      pass, pins on M4 (west, east) and M5 (north,
                                 south), M1 to M7 blocked over the outline,
                                 supply pins on M9
lockstep-separation      19      pass, gap 12.04 um; 6 clock, 7 reset, 13 scan
                                 and 2,256 data nets join both copies
check-liberty            19      TT and FF pass; SS fails on one of 1,563 port
                                 figures (apb_pwdata[25] hold, 7.6 ps apart)
=======================  ======  ===========================================

The correlation of capacitances is analysed in ``runs/rc_correlation.rst``.
