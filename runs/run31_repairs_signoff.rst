Run 31: the repaired RTL with the scan enable's branches on BUFx4, to GDS and the whole sign-off
================================================================================================

Run 31 built commit 6ad9fb1. Its RTL, constraints and every stage up to
placement are run 30's (commit 0234599): the placement database is the same
file. The one change to the layout is in the clock tree stage, which builds
the scan enable's tree again after the clock tree: its branches and
repeaters now take BUFx4 in place of BUFx8 (``flow/settings/cts.tcl``).
From the clock tree stage on, the stages ran at ``FLOW_THREADS=6`` in a
second build folder with every stage margin in force (no
``STAGE_MARGINS=report``), and the results were copied into the working
build folder, whose content-based stamps then matched. ``make signoff
SIGNOFF_JOBS=6`` built the views and ran the whole sign-off command with
``--record`` and the project's own checks.

Stages
------

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -27.0     -8,058    +3.3     run 30's: 125,812 cells, 20 of them
                                                SRAMs; 38,320 flip-flops
floorplan          -74.3     -7,270    +15.6    run 30's; 53.2% starting utilization
global placement   -185.3    -12,771   -7.2     run 30's
placement          +28.5     0         +27.4    run 30's database
clock tree         -158.5    -7,076    -41.4    meets -200
repair             +28.8     0         -43.6
global route       +22.4     0         +4.0     159 gcell edges over the held-back
                                                share
detailed route     +32.3     0         +1.9     no router marker
ECO                +32.3     0         +5.2     no router marker, no slew miss with
                                                the scan enable free
extraction         +32.3     0         +5.2
=================  ========  ========  =======  ========================================

Every stage met its margin.

Scan enable branches
--------------------

On run 30 the scan enable's tree had 1,146 BUFx4 leaves (33 sinks each on
average), 592 BUFx8 branches and repeaters, which drove 2.7 loads each on
average, and 28 BUFx16f trunk buffers on M5 to M7: 229.5 um2. The enable is
held still by case analysis in func and has over 2 ns of setup slack in
shift, so only the cells' slew and load limits bind it. With BUFx4 branches
the tree has 1,738 BUFx4 and the same 28 trunk buffers, 186.4 um2, and the
ECO's slew report with the scan enable free is empty. The clock tree stage
reads its own settings after the placement settings, so placement still
builds its tree with BUFx8 branches and is unchanged.

An earlier trial that set the branch buffer in the placement settings built
global placement again. Its placement legalized differently (placement
+40.5 ps), and its global route ended at -23.8 ps on the check-data banks'
write-data pins, where the hold cells on the SRAM inputs meet setup, below
the stage's -20 ps margin. It was stopped there.

Cell area
---------

Release 1.1's goal is 25,900 um2. Cell area by class after the ECO, from the
same script on both layouts (buffers are the repair's and the scan trees';
clock buffers those of the clock tree; hold cells are the HB delay cells):

=====================  ========  ========
Class                  Run 30    Run 31
=====================  ========  ========
logic and flip-flops   22,600.1  22,596.5
inverters              1,465.6   1,470.7
buffers                1,039.7   979.7
clock tree buffers     588.6     588.6
hold cells             226.6     250.2
total                  25,920.6  25,885.7
=====================  ========  ========

The goal is met, and its row left ``signoff/pending``.

Cold streams and the reset copies
---------------------------------

The cold read and write streams of the locked bench (``test=stream``) read
27.477 and 27.576 GB/s against release 1.0's 27.478 and 27.577. The bench
takes the first AR and AW at cycle 1,303 on both RTLs; the last R beat comes
at 43,285 against 43,284, and the last B at 43,134 against 43,133. The
scheduler interface paces old-line reads by a three-cycle tick that runs
freely from its reset (``tracker_tick`` in ``sched_if``). The units now leave
reset one cycle later, so the tick meets the stream one cycle later in its
phase. In copies of the RTL that were not kept:

* the AXI unit alone on the synchronizer's output: 27.477, 27.576;
* every unit one further cycle later (two after the synchronizer): 27.478,
  27.577;
* only the scheduler interface one further cycle later: 27.478, 27.577; any
  other unit alone one further cycle later: 27.477, 27.576.

So the figure follows the tick's phase against the bench's start, and no
unit is slower. Taking the copies from the synchronizer's first stage would
keep the release cycle, but the first stage would then feed eleven flops,
which a synchronizer may not (every stage but the last feeds only the next),
and one synchronizer for each unit could release the lockstep copies in
different cycles. The design is kept, and both goals stay listed in
``signoff/pending`` with this cause.

Sign-off
--------

``make signoff SIGNOFF_JOBS=6`` ran from 21:08 to 23:29 on a machine that
also ran the CI job for 12 minutes; the sign-off command ended at 23:25,
about 2 h 16 min in, and the own checks took 4 minutes. Its last lines:

.. code-block:: text

   OPEN  goals        13 of 15 items passed, 0 s
           fail bench_read_stream_gbytes_per_s: 27.477 (at least 27.478) [open: ...]
           fail bench_write_stream_gbytes_per_s: 27.576 (at least 27.577) [open: ...]
   SIGNOFF OPEN chambal_iecc (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``electrical`` among them. ``goals`` passed the
cell area (25,885.7 um2 against 25,900) and failed only on the two cold
streams, which ``signoff/pending`` lists, so the verdict is open and not
signed off. From the report: setup +39.3 ps (func SS), hold +4.2 ps (FF,
est.), power 170.4 mW on the workload (est.), static drop 1.69% on VDD and
1.47% on VSS (est.), die 64,842.9 um2, coverage 99.8% of lines and 99.3% of
branches, 28 of 30 and 16 of 20 mutants caught with the same six survivors
(21, 28, 97, 98, 102 and 105), gate-level runs 24 of 24, equivalence proved,
crossings 5 of 5, DRC clean on the deck's 137 of 684 windows, LVS and
routing clean. ``runs/signoff.csv`` holds this run's record.

Own checks
----------

``make own-checks`` ran on the same layout: the floorplan check, the
lockstep check, the SLVT share, the scan shift of all 16 chains (38,313
scan flops), the four-state run, ``correlation-wns`` (global route 22.4 ps
against 32.3 ps extracted, 9.9 ps apart, limit 27), the port-register
clocks, utilization, ``check-liberty`` (largest difference 2.6 ps at SS,
TT and FF, limit 5), ``check-lef``, ``lockstep-separation`` (gap 12.04 um)
and the read of the final netlist by Yosys passed. ``correlation-rc``
failed at 57.9% of nets within 10%, its row in ``signoff/pending``.

Estimates
---------

* The hold figure, the power and the drop rest on the SRAMs' typical-only
  views and are estimates.
* The cold-stream trials above were run in the simulator on copies of the
  RTL and were not laid out.
