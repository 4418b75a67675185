Integration notes
=================

Chambal-IECC is a hard block of ASAP7 with its own power grid up to M9. It is
placed once for each of the SoC's four LPDDR5X channels, between the
channel's NoC port and its scheduler, with the AXI pins facing the NoC on the
west edge and the scheduler abutting the east edge. These notes give what the
chip team needs to place, connect, time, power, test and analyse the block.
Port behaviour and registers are in *Chambal-IECC interface*, the plan in
*Chambal-IECC specification*.

The figures are those of run 35, the layout of the RTL repaired after
release 1.1: ``make signoff`` in the working build folder, which built the
layout, the views and the whole sign-off run. The sign-off command gave
SIGNOFF PASS, but three own checks failed on the run (``correlation-rc``,
``check-liberty`` and the separation of the lockstep copies, below), so the
block is not signed off (README, Status). Where a figure names run 23, the
release run of release 1.1, it was not written again for run 35 (the power
table and the scan chain lengths). The
``make`` target named with each figure writes it again. Figures that rest
on the SRAMs' typical-only views are estimates (see Estimates). Release 1.0
(run 20) had the same ports, function, pins by edge, clocks, test and safety
behaviour on a larger outline.

Views
-----

``make views`` writes every view of a finished run into one folder
(``build/flow/views``) with a manifest. The manifest names the commit, the
run folder, the time of the layout and of the views, each corner's voltage
and temperature, and the size and SHA-256 sum of each file.
``make views VIEWS_OF_RUN=1 BUILD=RUN VIEWS=FOLDER`` writes the views of a
run kept elsewhere without building anything in it.

===============================  =====================================================================
File                             Contents
===============================  =====================================================================
``chambal_iecc.gds``             the layout, cells and SRAMs merged
``chambal_iecc.lef``             the abstract: outline, pins, and M1 to M9 blocked over the outline
``chambal_iecc.v``               the netlist without taps and fillers
``chambal_iecc.slow.lib``        timing model at SS (0.63 V, 100 C)
``chambal_iecc.typical.lib``     timing model at TT (0.70 V, 25 C)
``chambal_iecc.fast.lib``        timing model at FF (0.77 V, 0 C)
``chambal_iecc.CORNER.spef``     parasitics of each corner (the kit has one set of extraction rules,
                                 so the three files are equal)
``chambal_iecc.func.sdc``        constraints of the functional mode
``chambal_iecc.shift.sdc``       constraints of scan shift
``manifest.txt``                 the manifest
===============================  =====================================================================

The three corners are those of the sign-off command for ASAP7. Each timing
model is written in a session of its own, with only its corner loaded, from
the functional constraints without their driving cell. With several corners
loaded the fast model would take the slow clock-to-output, and a driving cell
on the clock port would be counted into every arc. The SDC files are written
from the final layout at SS, with each port budget counted from its reference
register there, so they need no helper of the sign-off command.

The model's delay arcs (clock to output and the clock tree path) carry no
derate, while its setup and hold arcs carry the block's own 5% derates. The
level above must therefore derate the block's delay arcs as it does its own
cells (5% early and late on cell delay) and put no check derate on it. ``make check-liberty`` times the model so and compares it with the flat
timing of the layout at the same corner (see Timing).

Outline and pins
----------------

The block is 357.912 x 181.17 um. Every signal pin is on the edge
and layer that the floorplan gives it, on M4 at the west and east edges and
on M5 at the north and south edges. ``make check-lef`` loads the LEF with the
kit's technology LEF in a fresh session, checks this, and prints where each
group lies along its edge.

==============  =====  ======  =====  ============================  ==============================
Group           Pins   Edge    Layer  Span along the edge (um)      Note
==============  =====  ======  =====  ============================  ==============================
``axi_*``       763    west    M4     56.27 to 168.78               NoC AXI4 slave
``sch_*``       671    east    M4     39.47 to 178.09               scheduler links
``apb_*``       92     north   M5     279.66 to 288.40              between the north SRAMs
``fault_*``     5      north   M5     288.49 to 288.88              beside the APB pins
``clk``         1      south   M5     173.20                        in the middle of the south row
``rst_n``       1      south   M5     173.29                        as ``clk``
``scan_en``     1      south   M5     165.32                        as ``clk``
``scan_mode``   1      south   M5     173.00                        as ``clk``
``scan_in``     16     south   M5     165.42 to 172.91              as ``clk``
``scan_out``    16     south   M5     311.15 to 312.59              east of the south SRAM row
==============  =====  ======  =====  ============================  ==============================

The LEF blocks M1 to M9 over the whole outline, so no wire of the level
above runs over the block. The supply pins are the M9 straps (see Power),
which the level above reaches from above M9.

Timing
------

Every port has a flip-flop next to its pin, and no output depends
combinationally on an input. The budgets are those of the specification,
counted from the mean clock arrival at the block's registers. The block
expects every input driven by a ``BUFx4_ASAP7_75t_R`` or stronger and every
output loaded with at most 5 fF. Setup uncertainty is 27 ps and hold
uncertainty 8 ps on both clocks.

================  ===========  ============  ============  ============  ================================
Interface         Ports        Clock         Input budget  Output        Inside the block
                                             (outside)     budget
================  ===========  ============  ============  ============  ================================
west AXI          ``axi_*``    ``clk``       410 ps        410 ps        472 ps
east scheduler    ``sch_*``    ``clk``       345 ps        345 ps        537 ps
north APB         ``apb_*``    ``apb_pclk``  5 ns          5 ns          4.97 ns
north fault       ``fault_*``  ``clk``                     360 ps        522 ps
south test        ``scan_*``   ``clk``       30% (273 ps)  30% (273 ps)  609 ps; chain 15 on ``apb_pclk``
                                                                         with 3 ns
================  ===========  ============  ============  ============  ================================

In the functional mode ``scan_en`` and ``scan_mode`` are held low and have
no timing. In shift both clocks run at 10 ns and every port has 3 ns
outside.

``make check-liberty`` compares each corner's model with the flat timing of
the layout at that corner, with its own SPEF. Both sides time every port
from its own clock edge at the clock pin, with no outside delay, no driving
cell, the 5 fF load and no path between the two clocks, and the check fails
where any one port differs by more than 5 ps. The table gives the worst port
of each interface in the models (written with the functional constraints
that hold ``scan_en`` low), in ps from the clock edge at the
block's clock pin, with the largest difference of any port from the flat
layout in parentheses.

================  ========================  ==============  ==============  ==============
Interface         Figure                    SS              TT              FF
================  ========================  ==============  ==============  ==============
west AXI          setup                     55.3 (+6.1)     23.9 (+3.2)     14.6 (+2.4)
                  hold                      266.5 (-0.0)    205.3 (-0.0)    174.9 (+0.0)
                  clock to output, max      628.0 (+0.5)    446.8 (+0.4)    342.9 (-0.3)
                  clock to output, min      458.1 (-1.6)    332.4 (-1.2)    260.2 (-1.0)
east scheduler    setup                     90.7 (+5.2)     53.6 (+3.2)     38.4 (+2.1)
                  hold                      275.2 (-0.0)    205.0 (-0.0)    170.6 (-0.0)
                  clock to output, max      765.4 (-1.1)    531.1 (+0.9)    404.4 (-0.9)
                  clock to output, min      448.6 (-1.6)    328.9 (-1.1)    260.5 (-1.0)
north APB         setup                     811.5 (+0.0)    528.3 (+0.0)    379.3 (+0.0)
                  hold                      -107.6 (+0.0)   -63.6 (-0.0)    -38.1 (+0.0)
                  clock to output, max      920.3 (+0.4)    626.1 (+0.7)    457.2 (-0.5)
                  clock to output, min      485.8 (-0.4)    353.2 (-0.6)    276.8 (-0.7)
north fault       clock to output, max      719.2 (-0.6)    537.4 (+0.4)    436.4 (-0.3)
                  clock to output, min      584.1 (-0.4)    442.7 (-0.3)    360.1 (-0.2)
south test        setup                     -69.7 (-0.0)    -75.6 (-0.0)    -71.0 (+0.0)
                  hold                      271.6 (+0.0)    210.1 (+0.0)    178.3 (+0.0)
                  clock to output, max      831.9 (+0.6)    646.2 (+0.9)    532.2 (+0.4)
                  clock to output, min      535.9 (-0.7)    399.8 (-0.4)    321.7 (-0.4)
================  ========================  ==============  ==============  ==============

Every port of every corner is within 5 ps except the setup of three inputs
at SS, which the model states above the layout, on the safe side:
``axi_arvalid`` 53.2 against 47.0 ps, ``axi_wvalid`` 37.8 against 32.4 ps
and ``sch_rd_valid`` 49.6 against 44.4 ps (run 35; ``check-liberty`` fails
on them). Each enables a wide register, and its worst path ends in hold
cells.
Release 1.0's model
asked 7.6 ps less hold than its layout needed on ``apb_pwdata[25]`` at SS,
because the model writer leaves out paths through the output-to-output arc
of a full adder (``FAx1``) on that port's parity tree. From release 1.1 on,
the adders on paths from and to ports are split into plain gates, so no
such arc lies on a port path, and the 8 ps of extra hold margin that release
1.0 asked for is not needed.

The figures count from the clock edge at the block's pin, so they hold the
block's insertion delay. The models give it as the clock tree path of each
clock pin (without derate):

============  ==================  ==================  ==================
Clock         SS (ps)             TT (ps)             FF (ps)
============  ==================  ==================  ==================
``clk``       320 to 399          243 to 305          199 to 253
``apb_pclk``  187 to 193          147 to 151          123 to 127
============  ==================  ==================  ==================

The figures are the rising edge's minimum and maximum clock tree paths at
zero input slew in the views of run 35; at 20 ps of input slew each is 4 to
6 ps later.

The port budgets count from the mean arrival at the block's registers, so
the level above balances its registers at the block's ports to this delay.
The AXI inputs, for example, must hold 267 ps after the edge at the block's
pin at SS, which a tree balanced so gives them.

The models leave out the exceptions that name an end point. In the
functional mode these are only the bounds between the two clocks inside the
block, so no port's arc depends on them.

Clocks and resets
-----------------

==============  ==============  =========  ==========================================
Clock           Port            Period     Domain
==============  ==============  =========  ==========================================
``clk``         ``clk``         0.909 ns   every register except the APB slave
``apb_pclk``    ``apb_pclk``    10 ns      the APB slave and its half of the request
                                           and acknowledge handshake
==============  ==============  =========  ==========================================

The clocks are asynchronous. The one relation that the block needs is the
APB reset's least length in ``clk`` edges (*Chambal-IECC interface*,
section Resets).
Its own tree has a skew bound of 30 ps, and each clock's insertion delay is
in the timing model's clock tree path. The crossings inside the block are:

==================================  ===============  ==========================================
Crossing                            Scheme           Note
==================================  ===============  ==========================================
``rst_n``, ``apb_presetn``          reset            asserted asynchronously, released through
                                                     the two-flop synchronizer of the own domain;
                                                     ``rst_n`` also clears the units' reset
                                                     copies, which load the synchronizer's output
APB request and core acknowledge    synchronizer     two flops each way, four-phase handshake
APB reset's log clear request and   synchronizer     two flops each way; the acknowledge is
its acknowledge                                      taken only while the core is seen out of
                                                     reset
core reset state into ``apb_pclk``  synchronizer     two flops, no reset of its own; the state
                                                     falls with ``rst_n`` also while ``clk`` is
                                                     stopped
request address, write data and     qualified        held for the whole handshake and read only
direction; response data and error                   after the synchronized request or
                                                     acknowledge
==================================  ===============  ==========================================

The paths between the two clocks are bounded by one core period (0.909 ns)
as a datapath-only maximum delay, and each reset input by one period of its
own domain. Every crossing passed the sign-off crossing check of run 35.

What each reset alone does:

==================  ======================================  ======================================
Item                ``rst_n`` low (core reset alone)        ``apb_presetn`` low (APB reset alone)
==================  ======================================  ======================================
AXI and east ports  every ready and valid output low        unaffected
                    from the second ``clk`` edge after
                    ``rst_n`` falls
cache, tracker,     lost, dirty check lines too             unaffected
read contexts,
queues
region table,       cleared to zero                         unaffected
CTRL, IRQ_ENABLE,
INJECT
FAULT_STATUS, log   kept                                    cleared
fault outputs       held at their values                    low
APB port            an access that starts in reset ends     no access (APB is idle in reset)
                    with PSLVERR after at most two wait
                    states, also while ``clk`` is
                    stopped; one that waits when the reset
                    comes ends with its data or effect if
                    the core performed it, else with
                    PSLVERR and no effect (``clk`` must
                    run until it ends)
==================  ======================================  ======================================

The first access allowed after each reset:

=================  ==============================================================================
Reset              First access
=================  ==============================================================================
``rst_n``          AXI and scheduler transfers from the second ``clk`` edge after the core reset
                   synchronizer releases (two ``clk`` edges after ``rst_n`` rises), since each
                   unit takes the release through a register of its own, and the AXI ones only
                   after the region table is written. APB accesses end with PSLVERR until the
                   APB side has seen the release through its own two-flop synchronizer.
``apb_presetn``    APB accesses from the first ``apb_pclk`` edge after the APB reset synchronizer
                   releases. The clear of the log, FAULT_STATUS and the fault outputs takes
                   effect in the core domain from the third ``clk`` edge after ``clk`` runs, even
                   where ``clk`` starts only after the release.
=================  ==============================================================================

``rst_n`` must stay low for at least three ``clk`` cycles after the clock
starts, and may be asserted only together with the scheduler's reset and the
NoC port's reset, because a core reset loses the dirty check lines held in
the cache and the reads in flight. Before a planned core reset or clock stop,
software stops write traffic, sets CTRL.FLUSH and waits for FLUSH_BUSY to
clear. After an unplanned core reset, software rewrites every protected
region before it is read again.

Power
-----

The block has one supply, VDD and VSS (0.63 V at SS). Its supply pins are
the M9 straps of its own grid, 1.6 um wide and 10.8 um apart on each net:
32 VDD straps from x = 14.76 um and 32 VSS straps from x = 9.36 um, their
left edges on a 10.8 um step, from y = 2.15 um to the top of the core
(``make check-lef``). The grid, from ``flow/settings/floorplan.tcl``:

=======  ===========  ===========  ===========  ======================================
Layer    Width (um)   Pitch (um)   Offset (um)  Role
=======  ===========  ===========  ===========  ======================================
M1, M2   0.018        row          rails        cell rails
M5       0.12         5.4          0.3          core mesh; 0.216 at 1.08 over the SRAMs
M6       0.576        10.8         0.513        core mesh
M7       0.544        5.4          2.0          core mesh
M8       1.6          5.4          4.0          power only
M9       1.6          10.8         8.0          power only, the supply pins
=======  ===========  ===========  ===========  ======================================

The level above reaches the M9 pins from above, through V9 from its own
straps or bumps, since M9 is blocked over the rest of the outline. The
sign-off drop is measured with the block fed over every M9 pin, so the SoC's
own drop above M9 comes on top and must keep the sum within the SoC's
budget.

=================================  ================================  ===============================
Figure                             Value                             Run
=================================  ================================  ===============================
power on the workload              130.4 mW (est.)                   run 23 sign-off ``power``, sum
                                                                     of its per-instance figures
of which the 20 SRAMs              67.8 mW (est.)                    run 23 sign-off ``power``
power fed to the drop analysis     168 mW (est.)                     run 23 sign-off ``ir``, equal to
                                                                     the ``power_mw`` figure (168.36)
static drop, VDD                   1.47% (est.)                      run 23 sign-off ``ir``
static drop, VSS                   1.47% (est.)                      run 23 sign-off ``ir``
share of the 3% limit              49% (est.)                        run 23
=================================  ================================  ===============================

The drop analysis feeds each rail over all of its M9 pin shapes, so the
SoC's own drop above M9 comes on top. The SRAMs' power rests on their
typical views, so every figure here is an estimate.

Test
----

Scan is a mux-scan of 16 chains, stitched by location after the first
placement. Every flip-flop is on a chain except 17: the four of the two
reset synchronizers and the ten reset copies, which have an asynchronous
clear and no scan twin, and the three first stages of crossings that
capture the other clock. No
chain mixes the two clocks or ends on a synchronizer's first stage. The clock
gates take their test enable from ``scan_en``.

=====  ============  ==========  ===========  =================================
Chain  Clock         Flip-flops  Output       Ports
=====  ============  ==========  ===========  =================================
0-2    ``clk``       2,544 each  plain        ``scan_in[k]`` to ``scan_out[k]``
3      ``clk``       2,544       inverted     as above
4-13   ``clk``       2,544 each  plain        as above
14     ``clk``       2,536       plain        as above
15     ``apb_pclk``  91          inverted     as above
=====  ============  ==========  ===========  =================================

Each scan flop passes its inverted output on, and the chain links may hold
inverters, so a chain hands out its input plain or inverted as the table
gives. The lengths and polarities are those of run 23's netlist in ``make
scan-sim``, which shifts every chain of a netlist with the
kit's cell models.

In shift, ``scan_en`` and ``scan_mode`` are held high, both clocks run at
100 MHz and every port has 3 ns outside (``chambal_iecc.shift.sdc``).
Capture also runs at 100 MHz, so there is no at-speed capture and
``scan_en`` never switches while ``clk`` runs at speed. In the functional
mode both are held low, and the scan inputs and outputs are timed at 30% of
the period of the clock that they reach. ``scan_mode`` is read by no cell
and only marks the mode.

Safety
------

The fault outputs come from flip-flops one ``clk`` cycle after their
FAULT_STATUS bit changes. They are meant for the SoC fault collector, and
``fault_irq`` for the interrupt controller.

=======================  =============================================  =======================
Output                   High while                                     Cleared by
=======================  =============================================  =======================
``fault_lockstep``       FAULT_STATUS.LOCKSTEP, a lockstep mismatch     write of 1 to the bit,
                                                                        or ``apb_presetn``
``fault_uncorrectable``  FAULT_STATUS.UNCORR                            as above
``fault_correctable``    FAULT_STATUS.CORR                              as above
``fault_interface``      FAULT_STATUS.PARITY, any interface parity      as above
                         error
``fault_irq``            any FAULT_STATUS bit with its IRQ_ENABLE bit   clearing the bit or
                                                                        its enable
=======================  =============================================  =======================

A lockstep mismatch reaches ``fault_lockstep`` at most six cycles after the
affected transfer leaves the block. The first error since the last clear is
logged in LOG_INFO (valid, repeat, unit, type), LOG_ADDR (line address) and
LOG_DETAIL (syndrome and word), with the codes given in the interface
document's Error log section. The log and FAULT_STATUS survive a core reset,
so the cause of a fault whose reaction was a core reset can still be read.

Dependent failures
~~~~~~~~~~~~~~~~~~

The translator, encoders and decoders run as ``u_main`` and a checker copy
``u_check`` two cycles behind it, each in an exclusive placement region.
``make lockstep-separation`` measures the regions, the gap and the nets that
join or cross them on a final DEF.

=========================  ========================================================
Item                       Value
=========================  ========================================================
``u_check`` region         (51.68, 54.27) to (94.23, 178.74) um, 16,582 cells with
                           ``u_compare``, density 0.52
``u_main`` region          (106.27, 54.27) to (126.31, 178.74) um, 8,789 cells,
                           density 0.46
gap                        12.04 um (x = 94.23 to 106.27 um), free of logic cells;
                           the specification asks for 10 um
=========================  ========================================================

==========  ===============  ============  ==================================================
Kind        Nets joining     Nets across   Note
            both regions     the gap
==========  ===============  ============  ==================================================
clock       1                63            one leaf net (``clknet_leaf_0_clk``) reaches
                                           both copies; above the leaves they share
                                           the ``clk`` tree
reset       0                3             each copy and the compare have a reset copy
                                           of their own
scan        31               155           the scan enable tree and chain links; one
                                           link passes a ``u_check`` inverter (below)
data        2,197            3,674         the checker's delayed inputs and the compare
supply      VDD, VSS                       every row's M1 and M2 rails (247 of VDD and 246
                                           of VSS on each layer), 16 M6 and 32 M8 straps of
                                           VDD and 17 and 33 of VSS cross the gap, and M5,
                                           M7 and M9 straps run inside it
==========  ===============  ============  ==================================================


The figures are those of run 35 (``make lockstep-separation``). The copies
share one clock tree above their leaf nets and one leaf net, the reset
port and its synchronizer ahead of their own reset copies, the scan enable
tree and the supply grid. On run 35 they also share one cell: the scan
chain's link into ``u_main.u_translator.out_check_line[5]`` is taken from
``u_check._07398_``, the inverter on the output of
``u_check.u_translator.stage_match[2]``, through an inverter that the repair
stage after the clock tree added. The separation check fails on it. A fault
in that cell reaches ``u_main`` only through a scan input, which the
functional mode ignores (``scan_en`` low), so in that mode it affects one
copy; in shift it breaks the chain through both. A fault in one of
these reaches both copies at once and may not be seen by the comparator, so
the dependent-failure analysis covers them at the level above: the clock and
the supplies by the SoC's monitors, the reset by its reset controller, and
the scan enable by holding ``scan_en`` low in the functional mode.

The release 1.0 layout (run 20) also has 141 cells of one copy that drive
logic of the other copy, for example ``u_check._07553_`` driving
``u_main._07553_``. Timed placement rebuilt the inverter trees of nets that
feed both copies and kept one copy's inverter as the root for both. A fault
in such a cell reaches both copies alike. The separation check of release
1.0 did not judge drivers, so this was not seen at that release. From release
1.1 on, each net that feeds both copies reaches each through a buffer of its
own, kept from repair, and the separation check fails on any cell of one
copy that drives the other through logic (``runs/run21_area_flow.rst``). A
chip team that takes release 1.0 should count these cells as shared in its
dependent-failure analysis.

Estimates
---------

The SRAMs have a typical view only, for timing and for power. What rests on
them is an estimate:

* every path into or out of an SRAM, timed at SS and FF from the typical view
  under a 10% derate (the ports themselves never reach an SRAM without a
  flip-flop),
* the block's power and static drop, with the SRAMs at their typical figures
  (about 3.1 mW each in the sign-off power runs of runs 20 and 23, 6.1 mW for a register
  file),
* the timing models' figures inside the block that include SRAM paths, such
  as the minimum period.

Rules on the scheduler
----------------------

The block relies on four rules that the scheduler must keep:

* requests to one line address are carried out in request order,
* reads with one ordering ID return their data in request order,
* a read returns the beat named by ``sch_req_first`` first,
* it is reset together with the block's core (``rst_n``).

Without the first rule a read could be decoded against a check word of
another data version, and without the third the six-cycle read latency does
not hold for WRAP reads that start at the upper beat.

Software
--------

* After reset, program the region table (REGION registers) before the first
  access. An address that matches no valid region gets SLVERR.
* The top eighth of each protected region's DRAM window is the carve-out for
  check bytes and is not reachable through that region. Only write it through
  another region for test purposes.
* A region-table write under traffic is safe. The APB access completes only
  once it has taken effect in both lockstep copies.
* Enable interrupts with IRQ_ENABLE and read LOG_INFO, LOG_ADDR and
  LOG_DETAIL in the handler, then write FAULT_STATUS and LOG_CLEAR.
