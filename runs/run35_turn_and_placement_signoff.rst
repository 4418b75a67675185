Run 35: the arbiter's reset turn and placement without the placer's repairs, to GDS and the whole sign-off
==========================================================================================================

Run 35 built commit a43eeab from synthesis to GDS and the views at
``FLOW_THREADS=6`` in the working build folder, with every stage margin in
force, and ``make signoff SIGNOFF_JOBS=6`` then ran the whole sign-off
command with ``--record`` and the project's own checks. It differs from
run 34 (``runs/run34_reset_copies_signoff.rst``) in two changes:

* RTL (4ff563e): the request arbiter's turn (``write_turn`` in
  ``sched_if``) leaves reset on the write side instead of the read side.
* Flow (3b9d423): the timing-driven global placement pass keeps none of the
  sizes and buffers of its own repair passes
  (``-keep_resize_below_overflow 0``), and the global placement margin moves
  from -450 to -600 ps (``runs/margins.rst``).

Cold streams
------------

Run 34's record traced the cold streams' lost cycle to the arbiter's turn:
it passes between reads and writes in every idle cycle, so its phase when a
stream starts follows the parity of the cycles since the units left reset,
and the reset copies release the units one cycle after the synchronizer.
Starting the turn on the write side gives it, at every cycle counted from
the release of ``rst_n``, the phase that it had before the copies. Unlike
the three attempts of run 34's record it adds no term to any grant and
changes no latency. In the simulator, on 4ff563e:

=============================  ================  ===============
Figure                         Run 34 (755fa1f)  4ff563e
=============================  ================  ===============
cold read stream, GB/s         27.477            27.478
cold write stream, GB/s        27.576            27.577
read and write, GB/s           35.204, 35.204    35.204, 35.204
partial lines, cycles          3.875             3.875
cold partial lines, cycles     4.361             4.361
read latency, cycles           6                 6
lockstep report, cycles        4                 4
replays in ``test=mwq_full``   226               224
=============================  ================  ===============

All 12 locked and 15 extra bench runs pass on 4ff563e.

Cell area
---------

Laid out with run 34's flow, 4ff563e came to 25,957.9 um2 of cells (a trial
in a second build folder; its detailed route also missed its hold margin at
-7.5 ps on W-channel input registers, and the ECO ended at +16.7 and
+5.6 ps). Areas by stage on that trial showed where the cells come from:
the timing-driven placement pass reported 976 um2 (4.9%) of its own sizing
and buffering (GPL-1013), and the global placement stage as a whole added
1,147 um2 to the floorplan's cells, most of it in 10,000 buffers and
inverters that the later repairs did not take back. Two trials from the
same floorplan, each to GDS with the stage margins in report mode:

==============================================  ==========  ========  ========  ==============
Trial                                           Cell area   GP WNS    ECO       Note
                                                um2         ps        setup,
                                                                      hold ps
==============================================  ==========  ========  ========  ==============
run 34's flow                                   25,957.9    -121.0    +16.7,    detailed route
                                                                      +5.6      hold -7.5 ps
the placer keeps none of its repairs            25,685.5    -490.8    +8.8,     kept: run 35
                                                                      +7.3
as above, and every buffer taken out before     25,722.0    -711.7    +6.8,     detailed route
the stage's design-rule repair                                        +5.6      hold -2.3 ps
==============================================  ==========  ========  ========  ==============

Run 35 builds with the second: it has the smallest area, and every stage
margin but the global placement one held at its stage's exit. That margin
was set for a stage whose timing included the placer's repairs, and it is
moved with this change (``runs/margins.rst``). By class, from the same
script as run 34's record:

=====================  ========  ========
Class                  Run 34    Run 35
=====================  ========  ========
logic and flip-flops   22,711.6  22,618.2
inverters              1,533.6   1,305.1
buffers                949.8     1,132.3
clock tree buffers     471.3     376.0
hold cells             244.2     253.9
total                  25,910.5  25,685.5
=====================  ========  ========

Stages
------

=================  ========  ==========  =======  ========================================
Stage              WNS ps    TNS ps      hold ps  Note
=================  ========  ==========  =======  ========================================
synthesis          -56.0     -9,158      +2.8     125,574 cells, 20 of them SRAMs;
                                                  38,320 flip-flops
floorplan          -38.7     -4,039      +13.5
global placement   -490.8    -1,220,692  +6.3     meets -600
placement          +26.1     0           +26.9
clock tree         -81.6     -1,249      -16.6    meets -200; 2,858 buffers, latency
                                                  367 to 391 ps, skew 24.2 ps
repair             +36.8     0           -15.6
global route       -4.8      -14.9       +0.4     427 gcell edges over the held-back
                                                  share
detailed route     -11.4     -53.3       +7.3     no router marker
ECO                +8.8      0           +7.3     no router marker
extraction         +8.8      0           +7.3
=================  ========  ==========  =======  ========================================

Every stage met its margin. The netlist, LEF, Liberty, SPEF and SDC views
are equal, byte for byte, to those of the kept trial above; the GDS files
differ in their dates. The view manifest names commit 3c2ab34 with local
changes: the one local change was the margins record, committed as
a43eeab before the sign-off started.

Sign-off
--------

``make signoff SIGNOFF_JOBS=6`` ran from 07:06 to 09:08; the sign-off
command took 1 h 58 min and the own checks 3 minutes. A CI dry run on a
clean clone of a43eeab ran beside it for 15 minutes and passed. The
command's last lines:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 7104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chambal_iecc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every check of the sign-off command passed, ``goals`` with every release
1.1 goal met: cell area 25,685 um2 (at most 25,900), cold streams 27.478
and 27.577 GB/s, and every other bench figure as in release 1.0. From the
report: setup +27.2 ps (func SS), hold +6.5 ps (FF, est.), power 167.7 mW
on the workload (est.), static drop 1.25% on VDD and 1.47% on VSS (est.),
die 64,843 um2, coverage 99.8% of lines and 99.3% of branches, 28 of 30 and
16 of 20 mutants caught with the same six survivors (21, 28, 97, 98, 102
and 105), gate-level runs 24 of 24, equivalence proved, crossings 5 of 5,
DRC clean with 218,735 markers of stock-block rules not judged, LVS and
routing clean. ``runs/signoff.csv`` holds this run's record.

Own checks
----------

``make own-checks`` ran on the same layout. The floorplan check, the
lockstep check, the SLVT share, the scan shift of all 16 chains, the
four-state run, ``correlation-wns`` (global route -9.7 ps against -11.4 ps
extracted on the detailed route, 1.8 ps apart, limit 27), the port-register
clocks, utilization, ``check-lef`` and the read of the final netlist passed.
Three failed, and all three are listed in ``signoff/pending``:

* ``correlation-rc``: 56.4% of 28,099 nets within 10% (median 1.035, 10%
  below 0.884, 10% above 1.226), as on every run before.
* ``check-liberty``: at SS the model asks more setup than the flat layout
  of ``axi_arvalid`` (53.2 against 47.0 ps), ``axi_wvalid`` (37.8 against
  32.4 ps) and ``sch_rd_valid`` (49.6 against 44.4 ps), on the safe side.
  Every other port at SS and every port at TT and FF are within 5 ps. Each
  of the three enables a wide register, and each worst path ends in two or
  three hold cells, as ``axi_rready``'s did on run 34. Probes of the model
  writer, none kept in the project: on run 34 it wrote the same tables
  under the check's boundary constraints as under the functional ones, and
  the flat timing of ``axi_rready``'s worst path in the writer's own session
  agreed with the check's; on run 35 the three ports differ by as much
  (+5.2 to +6.4 ps) with placement-estimated wires instead of the SPEF and
  without the case analysis; small netlists with hold cells, a propagated
  clock tree, a 33-load fan-out with its load and a slow side input give
  models equal to their flat timing to 0.01 ps. The cause lies in the
  writer and needs something of the whole block; it was not found.
* ``lockstep-separation`` (gap 12.04 um): the inverter ``u_check._07398_``,
  on the output of ``u_check.u_translator.stage_match[2]``, drives the scan
  input of ``u_main.u_translator.out_check_line[5]`` through the inverter
  ``rebuffer85342``. The check passes on the clock tree stage's layout,
  where that chain link is the flop's own output net ``u_check._00127_``,
  and fails from the repair stage on: the repair after the tree moved the
  scan input behind a new inverter on the functional inverter's output.
  Nets that feed both copies are kept from repair only where the flow
  builds the copies' own input buffers, and the chain links between the
  copies that the clock tree stage stitches again are not among them. A
  mend (keeping those links from repair, or taking them again from the
  flop outputs after repair) needs a new layout and a whole sign-off, which
  did not fit in this run. The clock leaf net ``clknet_leaf_0_clk`` again
  reaches both copies, as on run 34.

Estimates
---------

* The hold figure, the power and the drop rest on the SRAMs' typical-only
  views and are estimates.
* The trials above ran in a second build folder and were not signed off.

Also seen
---------

The scan enable tree's rebuild takes earlier trees down only through
buffers and inverters. The floorplan's first design-rule repair puts five
HB1 delay cells into the enable's net, and the rebuild stops at them, so
159 clock gates and 32 flops keep taking the enable through those cells
instead of the tree built for them (traced on the final layout of the kept
trial, which equals run 35's). The ``electrical`` check passes on them.
