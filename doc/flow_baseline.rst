Flow baseline for the next block
================================

The Chambal-IECC flow takes a flat ASAP7 block with SRAM macros from RTL to
GDS, timing views and sign-off in one ``make`` call. It was brought up on
this block (about 127,000 cells, 20 SRAMs, 1.1 GHz at SS) and is meant as the
starting point of the next one. These notes say what the flow holds, which
parts belong to the kit and which to this block, and where each number came
from, so that a new team knows what to keep and what to derive again. The
baseline is commit 84a10c3, the commit of release 1.0 (tagged
``flow-baseline-1.0`` where tags are kept), whose flow inputs equal those of
aa5126a, which run 20, the release run, built. Its figures come from that
run. Later commits change the flow for release 1.1.

Stages and checkpoints
----------------------

Each stage is one Tcl script in ``flow/`` with its own settings file in
``flow/settings``. It loads the checkpoint of the stage before it, saves its
own database and DEF under ``build/flow/STAGE``, prints its tagged lines and
checks its worst setup and hold slack against its margin. A stage runs again
only when the content of its inputs or its command changes (the stamps in
``build/flow/stamps``).

==================  ======================  =========================  ==============================================
Target              Script                  Checkpoint                 Work
==================  ======================  =========================  ==============================================
``tech``            ``tech_setup.tcl``      ``tech/tech.tcl``          technology set-up from the kit (below)
``synth``           ``tools/synth.tcl``     ``1_synth/synth.v``        synthesis at SS, then the estimate check
``floorplan``       ``floorplan.tcl``       ``2_floorplan``            outline, macros, scan flops, taps, pins, grid
                                                                       (``pdn.tcl``), lockstep regions, first buffer
                                                                       trees
``global-place``    ``global_place.tcl``    ``3_global_place``         placement, scan stitching, timing-driven
                                                                       placement, scan enable tree, and the netlist
                                                                       that CI proves equal to the RTL
``place``           ``detail_place.tcl``    ``4_place``                legal placement, scan output repeaters, input
                                                                       port buffers
``cts``             ``cts.tcl``             ``5_1_cts``                clock tree, SRAM clock pins joined to the
                                                                       register tree afterwards
``repair``          ``repair.tcl``          ``5_2_repair``             design rules and setup at SS
``global-route``    ``global_route.tcl``    ``6_1_global_route``       global routing and repair on its estimate;
                                                                       gcell edges over the held-back share are
                                                                       counted and left to the detailed route
``detail-route``    ``detail_route.tcl``    ``6_2_detail_route``       detailed routing, judged on extracted wires;
                                                                       fails on any marker of the router's checker
``antenna``         ``antenna.tcl``         ``6_3_antenna``            antenna check and repair
``eco``             ``eco.tcl``             ``6_4_eco``                repair rounds on extracted wires
``final``           ``fill.tcl``            ``final/final.odb``        fillers, supply connections, final DEF and
                                                                       netlist
``extract``         ``extract.tcl``         ``final/final.slow.spef``  parasitics and the final timing reports
``final-timing``    ``final_timing.tcl``    ``reports/``               each mode at each corner in a session of
                                                                       its own
``gds``             ``gds.py``              ``final/final.gds``        GDS merge in KLayout
``views``           ``views.tcl``           ``views/``                 LEF, netlist, Liberty and SPEF of each corner,
                                                                       SDC of each mode, GDS and manifest
==================  ======================  =========================  ==============================================

``make signoff`` runs everything to the views, then the sign-off command and
the project's own checks. ``make ci`` stops at placement (see the README).
A bring-up run may carry on past a missed margin with ``STAGE_MARGINS=report``.

Technology set-up
-----------------

``flow/tech_setup.tcl`` reads the installed kit and writes
``build/flow/tech/tech.tcl``, which every stage sources. Nothing of the kit
is copied into the project. It holds:

==========================  ======================================================================
Item                        Contents
==========================  ======================================================================
Liberty                     SS, FF and TT, each with the five groups (AO, INVBUF, OA, SEQ, SIMPLE)
                            of LVT, RVT and SLVT. The kit carries a second release of one fast
                            library, and the first release of every group is taken, as the
                            platform does.
Macros                      Liberty (typical only) and LEF of the five SRAM masters
Don't-use                   the platform's own list, every flip-flop without a scan twin, the
                            latches and negative-edge flops (``DFFL*``, ``DHL*``, ``DLL*``); the
                            asynchronous-reset flop stays for the two reset synchronizers (and,
                            from run 33 on, the units' reset copies), and the clock gates
                            (``ICG*``) stay usable
Layout don't-use            the same without the scan flops, which layout may resize
Scan pairs                  each ``DFFHQNx*`` with its ``SDFHx*`` twin
Clock-tree buffers          ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT
Hold-fix cells              ``BUFx2`` and ``HB1xp67`` to ``HB4xp67`` in RVT
Fillers                     ``FILLER``, ``FILLERxp5`` and ``DECAPx*`` of every flavour; after
                            routing the plain fillers alone, because decap cells placed then can
                            break the spacing to wires
Tap and tie cells           ``TAPCELL_ASAP7_75t_R``, ``TIEHIx1`` and ``TIELOx1`` in RVT
Layers                      signals M2 to M7, clock M4 to M7, power M1, M2 and M5 to M9, pins M4
                            (east and west) and M5 (north and south)
Wire values                 the platform's table, M8 and M9 at the extraction rules' resistance,
                            and the fitted table of this block over both (below)
==========================  ======================================================================

Everything in the set-up follows from the kit and holds for any ASAP7
block, except the macro list and the fitted layer table.

Layer RC table
--------------

The platform's table was fitted on other designs, and its M2 and M3
resistance is far above that of the kit's extraction rules. We fitted unit R
and C of M2 to M7 and the via resistances to the sign-off extraction of this
block by least squares (``scripts/fit_layer_rc.py``, ``make fit-layer-rc``).
The fit used the 24,456 nets over 20 um of run 9's final layout against the
sign-off command's extraction at SS, and wrote ``flow/layer_rc.tcl``
(generated, with the fit's figures in its header). M1 carries no estimated
signal wire, and M8 and M9 keep the extraction rules' resistance.

=====  ==================  ==================  ==================  ==================
Layer  R fitted (ohm/um)   R platform          C fitted (fF/um)    C platform
=====  ==================  ==================  ==================  ==================
M2     29.7                46.2                0.184               0.185
M3     31.3                36.3                0.124               0.154
M4     18.0                20.3                0.179               0.189
M5     19.0                19.3                0.156               0.172
M6     11.9                11.9                0.189               0.176
M7     12.5                12.5                0.141               0.147
=====  ==================  ==================  ==================  ==================

Via resistances came out within 5% of the platform's (17.6 to 17.8 ohm for
V1 to V3, 12.2 for V4 and V5, 8.6 for V6).

With the fitted values every net's resistance is within 10% of extraction,
against 77% of nets with the platform's. Capacitance does not follow one
value a layer. On run 20, the release run, 54.6% of the 26,797 nets over
20 um have a global-route capacitance within 10% of extraction (median ratio
1.045, 10% of nets below 0.890 and 10% above 1.237), against 48.1% with the
platform's table on run 9, and the correlation check asks for 90%. Coupling
is more than half of a net's capacitance and follows its neighbours, so no
per-layer table reaches 90% on this block, even on the drawn routes; four
fits stayed under 64% (``runs/rc_correlation.rst``). This correlation is an
open item in ``signoff/pending``. The global-route WNS of run 20 (-1.1 ps)
lies 2.8 ps from the extracted WNS of the detailed routes (+1.7 ps), where
27 ps are allowed; on run 12 they were 72 ps apart, until the merge
memories' channel was widened to 36 um and held the tracker's merge
datapath (``runs/run12_grid_and_ports.rst``, ``runs/run13_closure_trials.rst``).

A new block refits the table on its own first routed layout. The
resistances carry over, while the capacitances depend on the block's density
and coupling.

Stage margins
-------------

Each stage fails when its worst slack falls below its margin
(``stage_margin`` in its settings file). A margin is the worst slack from
which later stages were seen to reach sign-off timing. ``runs/margins.rst``
derives the first set from runs 4 to 8 of this block: the gain of placement
repair over global placement (203 to 244 ps), the cost of the clock tree (16
to 49 ps), the gain of repair at global route (39 to 104 ps) and the step
from global route to extracted routes (10 ps). The values in force are those
of ``flow/settings``, and later runs moved several of them.

===============  ==================  ==============  ======================================
Stage            Setup (ps)          Hold (ps)       Derivation in ``runs/margins.rst``
===============  ==================  ==============  ======================================
synthesis        -70                 -60             -100, judged on the layout estimate
floorplan        -150                -60             -120
global place     -600                -60             -450
place            -45                 -60             -45
clock tree       -200                -100            -100
repair           0                   -100            -40
global route     -20                 0               -10
detailed route   -20                 0               0
antenna          -20                 0               0
ECO              0                   0               0
extraction       0                   0               0
===============  ==================  ==============  ======================================

Hold is judged at SS and FF from the global route stage on, with 8 ps of
uncertainty and the hold repair's own 5 ps margin on top. Before the tree the clocks are
ideal, so hold there only guards against gross faults. The margins rest on
one RTL that closed and a handful of runs, and a new block sets them again
from its own first runs.

Kit-wide and block settings
---------------------------

What carries over to another ASAP7 block unchanged:

* the technology set-up and its lists,
* the grid's via rules (``add_pdn_connect -cut_pitch`` on V6 and V8, which
  the cut spacing rules need) and the M8 and M9 wire values,
* the stage scripts, the content stamps and the margin check,
* the scan insertion by database edits (swap after the floorplan, stitch by
  location after the first global placement), which needs the scan twins of
  the don't-use list,
* the hand-off views, one session for each corner and mode. The timing
  model writer leaves out paths through a cell's output-to-output arc, such
  as a full adder's ``CON`` to ``SN``; on this block that made one SS hold
  figure of the model 7.6 ps optimistic (run 20). ``make check-liberty``
  finds such ports. Keeping the adder cells out of synthesis (don't-use)
  would remove the cause; this was not tried on this block.

What belongs to this block and is derived again:

==============================  ======================================================================
Setting (``flow/settings``)     Why it has this value here
==============================  ======================================================================
core 358.776 x 179.55 um        fixed from the frozen netlist's area (cells after scan and 9,890 um2
                                of macros) at 53% utilization and two to one
macro channels and halos        mirrored SRAM pairs with their pins facing a 5 um channel, 10 um
                                for the parity files and 36 um for the merge memories, whose
                                channel also holds the tracker's merge datapath
pin windows                     APB and fault pins between the north macros (24 um), clock, reset
                                and test pins in the middle of the south row (10 um)
lockstep regions                u_check and u_main in exclusive regions 12 um apart at a density
                                of 0.55, 14% of the core width kept west of them for the AXI
                                interface
power grid pitches              sized for the SRAMs' current at the north and south edges
                                (runs 11 and 12). M6 is the only horizontal layer over the macros,
                                so its straps are wide rather than many
scan chains and enable tree     16 chains, and a buffered enable tree with its trunk on M5 to M7
placement density 0.56          near the average density, so that no area packs its pins tighter
route adjustments               a quarter of M2 and M3 and a fifth of M4 held back, less on M5 to
                                M7, where the north macros' pins escape, and 150 congestion rounds
clock tree                      30 ps skew bound, clusters of 24 within 40 um, leaves aiming at 50 ps
                                of slew (from run 34), SRAM clock pins fed from the register tree
repair margins                  10 ps of setup kept for the routes, 5 ps of hold at FF
stage margins                   as above
==============================  ======================================================================

Changes in release 1.1
----------------------

Release 1.1 took the block's cell area down by 8% with the same RTL function
(``runs/run21_area_flow.rst`` and ``runs/run22_release11_closure.rst``). The
flow changes that carry over to the next block:

* **Scan enable tree.** Both modes hold ``scan_en`` constant, so the tree
  only has to meet the cells' slew and load limits. Leaves of up to 64 sinks
  within 40 um on BUFx4 replace leaves of 16 within 20 um on BUFx8; the tree
  fell from 948 to about 200 um2.
* **Chains by clock leaf.** A chain stitched by location before the clock
  tree changes leaf about once every 1.5 flops, and about one such shift path
  in six needs hold buffers (one in 1,500 on a single leaf). Once the tree
  stands, each chain is stitched again as a run of leaf groups in the order of
  the first stitch. This took most of the hold buffers away.
* **Own inputs for each lockstep copy.** Timed placement rebuilds the inverter
  trees of a flat netlist and may keep one copy's inverter as the root for
  both copies. Each net that feeds both copies now reaches each through a
  buffer named into that copy and kept from repair, and the separation check
  fails on any cell of one copy that drives the other through logic. The
  router's option that forbids all logic rebuilding cost 40 to 70 ps here.
* **No adders on port paths.** The timing model writer leaves out a cell's
  output-to-output arc, so full and half adders between a port and its first
  or last register are split into plain gates after synthesis. This closed
  ``check-liberty`` at SS.
* **Hold-fix cells.** Hold repair in the global route stage and the ECO
  adds only the set-up's hold-fix cells (``BUFx2`` and ``HB1xp67`` to
  ``HB4xp67`` in RVT), because every other buffer and delay cell is barred
  while it runs. The kit's don't-use list bars the HB delay cells with the
  other fractional drives to ease congestion, but for their area they give
  about twice a buffer's delay: with them the hold stage's added area fell
  from 204 to 116 um2 (run 21, which still let hold repair take any flavour).
* **Outline and regions.** The outline is derived again from the new netlist
  at 53%. The lockstep regions start 8.1 um above the south macro row and are
  filled to 0.50, and global placement keeps the cells under the first merge
  memory's south edge at 0.4, for the routes that turn there.
* **Own checks that trace scan chains.** Hold repair puts HB delay cells on
  scan paths, and the floorplan check's chain tracer, which followed only
  buffers and inverters, failed the release run's layout (run 23) with
  35,434 faults while the scan shift simulation of the same netlist passed.
  The tracer now follows HB cells too (commit 0147edb). A check that traces
  through cells must follow every cell class that the flow may insert.

The release run of release 1.1, run 23 (``runs/run23_release11.rst``), built
commit b8c99eb and gave SIGNOFF PASS.

Changes after release 1.1
-------------------------

* **Scan enable tree after the clock tree.** The tree builder moves each
  clock gate to the centre of its registers, up to 180 um from the enable
  leaf built for it at placement, and the enable tree is kept from repair.
  The clock tree stage builds the enable tree again on the new places, and
  the ECO fails on any pin over its slew limit with the scan enable free.
  That rebuild puts the branches and repeaters on BUFx4 as well: they drive
  about three loads each, and the enable has over 2 ns to spare in shift.
  This took 35 um2 off run 30's placement (run 31).
* **Hold on global routes.** Placement's estimate of the clock wires is far
  from their routes, so most delay cells that a hold stage placed on it were
  not needed once routed, and the setup repair at global route broke hold
  elsewhere. Hold is now repaired only at global route, after its setup
  repair, and in the ECO, with 5 ps of margin on top of the 8 ps
  uncertainty.
* **Timing-driven placement keeps none of its own repairs.** The
  timing-driven pass of global placement sizes and buffers the netlist in
  repair passes of its own while the cells are still spread out (at 30% and
  18% of density overflow), and by default it keeps what they did. On this
  block that was 976 um2, about 5% of the movable cells, which the later
  repairs did not take back. The pass now only weights the nets
  (``-keep_resize_below_overflow 0``, setting ``place_keep_resize``), and
  placement repair sizes and buffers on the legal places. The routed cells
  came out 272 um2 smaller from the same floorplan, with every later margin
  met, and the global placement stage's setup margin moved from -450 to
  -600 ps, since its timing now has only the design-rule buffers (run 35).
