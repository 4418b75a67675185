Run 30: the check-cache mends and the units' reset copies, to GDS and the whole sign-off
========================================================================================

Run 30 built commit 0234599. Against run 29 it holds the check-cache mends
of the flush's end and of the refetch of a line that turned dirty, a
registered copy of the core reset for each unit, the scan enable's tree
built again after the clock tree, hold repaired only at global route, and
the clock tree margin at -200 ps. It ran in the working build folder with
every stage margin in force (no ``STAGE_MARGINS=report``), at
``FLOW_THREADS=6``; ``make signoff SIGNOFF_JOBS=6`` then built the filled
layout, the extraction, the GDS and the views, ran the whole sign-off
command with ``--record`` and the project's own checks.

Stages
------

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -27.0     -8,058    +3.3     125,812 cells, 20 of them SRAMs;
                                                38,320 flip-flops
floorplan          -74.3     -7,270    +15.6    53.2% starting utilization
global placement   -185.3    -12,771   -7.2
placement          +28.5     0         +27.4
clock tree         -158.5    -7,080    -41.4    meets -200
repair             +32.2     0         -43.2
global route       +13.5     0         +4.8     166 gcell edges over the held-back
                                                share
detailed route     +36.4     0         +4.4     no router marker
ECO                +36.4     0         +7.6     no router marker, no slew miss with
                                                the scan enable free
extraction         +36.4     0         +7.6
=================  ========  ========  =======  ========================================

Every stage met its margin. The repair stage, which missed by 61.3 ps on
run 29 on the core reset's fan-out into the check cache, ends at +32.2 ps:
each unit now takes the core reset from a flop of its own, so the reset
synchronizer drives ten flops and each copy is placed among its unit's
reset flops. The clock tree stage's worst ends are the check-data banks'
addresses (-158.5 ps), which the repair stage closes.

Scan enable slew
----------------

Run 29 failed sign-off's ``electrical`` check on the SE pins of two W buffer
clock gates (0.3239 and 0.3205 ns against 0.32). The tree builder moves each
clock gate to the centre of its registers; these gates moved from x = 232 um
to 49 um, while the enable leaf built for them at placement stayed, kept
from repair with the rest of the enable tree. Their SE pins ended on 175 um
of wire from one BUFx4 (0.36 ns in the flow's extraction). The clock tree
stage now builds the enable tree again on the gates' new places, and the ECO
reports the slew with the scan enable free and fails on any miss. On run
29's layout, built again, that check named three gates
(``eco_scan_enable_slew.txt``) and stopped the ECO; run 30 has none.

Cell area
---------

Release 1.1's goal is 25,900 um2. The attempts, each built with every stage
at ``FLOW_THREADS=6`` from the stage that it changed, with the ECO's cell
area:

=====================================================  =========  =======  ===========
Build                                                  Cell area  ECO WNS  ECO hold
=====================================================  =========  =======  ===========
run 29 built again (dbb218b)                           26,413     +16.7    +7.8
enable tree built again after the clock tree           26,275     +8.0     +8.2
and hold repaired in its stage on global routes        26,232     +6.4     +5.3
check-cache mends, no reset copies                     26,379     +15.9    +5.8
and the reset copies                                   25,970     +32.7    +6.7
and hold repaired only at global route, 2 ps margin    25,903     +33.7    +4.1
run 30: the same with the 5 ps margin                  25,921     +36.4    +7.6
=====================================================  =========  =======  ===========

The reset copies took 409 um2 off the same RTL: 135 um2 of logic (sized
gates), 127 um2 of buffers and 146 um2 of hold cells. With 2 ps of hold margin the detailed route
stage read -0.7 ps of hold and missed its margin, so the 5 ps margin stays.

On single databases, at the end of the global route stage (four threads,
not routed), other changes gave:

==================================================  ==================  ==================
Change at global route                              on run 29's inputs  on run 30's inputs
==================================================  ==================  ==================
none                                                26,411              25,970
setup repair restricted to failing paths            26,518
hold margin 2 ps, 0 ps                              26,399, 26,393
spare slack given to area (placement option)        26,394
area priced higher against period (0.5)             26,403
power and area recovery after setup repair                              25,935
no hold repair before global route                  26,285              25,906
no hold repair before, and recovery                                     25,906
no hold repair before, hold margin 2 ps                                 25,898
==================================================  ==================  ==================

The global route stage's setup repair sizes all cells together once and
breaks hold on about 400 ends, and the hold repair after it places about
3,800 delay cells (227 um2 on run 30) whatever was padded before. Recovery
and pricing gave at most 35 um2 and nothing on top of the hold change. The
goal stays open at 25,921 um2 in ``signoff/pending``.

========  =========  ========  =========  ======
Run       Logic      Buffers   Hold       Total
========  =========  ========  =========  ======
29        23,608.8   2,428.0   375.8      26,413
30        23,374.9   2,319.0   226.6      25,921
========  =========  ========  =========  ======

(um2 of cells after the ECO, by class: buffers are the repair's, the clock
tree's and the scan trees'; hold is the delay cells.)

Sign-off
--------

``make signoff SIGNOFF_JOBS=6`` ran from 16:36 to 18:48 on an otherwise
idle machine; the whole sign-off command took 2 h 12 min. Its last line:

.. code-block:: text

   FAIL  goals        12 of 15 items passed, 0 s
           fail bench_read_stream_gbytes_per_s: 27.477 (at least 27.478)
           fail bench_write_stream_gbytes_per_s: 27.576 (at least 27.577)
           fail cell_area_um2: 25921 (at most 25900) [open: ...]
   SIGNOFF FAIL chambal_iecc (not signed off): 27 passed; failed: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``electrical`` among them (no slew miss on the
scan enable). From the report: setup +45.8 ps (func SS), hold +4.7 ps (FF,
est.), power 170.4 mW (est.), static drop 1.72% on VDD and 1.47% on VSS
(est.), cell area 25,920.6 um2, die 64,842.9 um2, coverage 99.7% of lines
and 99.0% of branches, 28 of 30 and 16 of 20 mutants caught with the same
six survivors (numbered 21, 28, 97, 98, 102 and 105 in this draw), gate-level
runs 24 of 24, equivalence proved, crossings 5 of 5 with the safety unit's
copy of the core reset as the source of the core reset's crossing.
``runs/signoff.csv`` holds this run's record.

The two stream goals say that no bench figure may be worse than release
1.0's. The cold streams read 27.477 and write 27.576 GB/s, one thousandth
under 27.478 and 27.577. In the simulator the same run gives 27.478 and
27.577 on commit c69787e (the mends alone) and 27.477 and 27.576 on c3088ce
(with the reset copies): the units leave reset one cycle later, and the
stream run's time counts that cycle. Both goals were not checked before the
run, since CI's bench check judges the bench's own limits, and they are now
listed in ``signoff/pending``. Taking the copies from the synchronizer's
first stage would keep the release cycle; it needs a new layout and sign-off.

Own checks (``make own-checks`` in the same run): floorplan, lockstep
placement, SLVT share (7.1%), scan shift of all 16 chains, the four-state
run, ``correlation-wns`` (+22.9 ps against 27), port-register clocks,
utilization, ``check-liberty`` at SS, TT and FF (largest 2.5 ps), the LEF
check, lockstep separation (gap 12.04 um, no net joining both copies) and
the netlist read all passed. ``correlation-rc`` failed at 58.5% of nets
within 10% (listed).

Open and unchecked
------------------

* The sign-off is not PASS: goals fails on the cell area (25,921 against
  25,900) and on the cold streams (one cycle of reset release); all three are
  listed in ``signoff/pending``. With them listed, ``signoff run --only
  lock,design,bench,placement,goals`` on the same layout gave goals OPEN
  (12 of 15 items passed; SIGNOFF PARTIAL, since the other checks were left
  out).
* ``correlation-rc`` 58.5% against 90%, as before.
* The DRC deck ran on 137 of the die's 684 windows, and 213,378 markers in 15
  rules that stock blocks break too were not judged; the SRAMs are black
  boxes in DRC and LVS.
* The hold figure and the power rest on the SRAMs' typical-only views and are
  estimates.
* The global route left 166 gcell edges over the held-back share; the
  detailed route left no marker.
* The single-database figures at global route were taken at four threads,
  the runs at six, so they differ by a few um2 from the built stages.
