Integration notes
=================

Chambal-IECC is a hard block of ASAP7 with its own power grid up to M9. It is
placed once for each of the SoC's four LPDDR5X channels, between the
channel's NoC port and its scheduler, with the AXI pins facing the NoC on the
west edge and the scheduler abutting the east edge. These notes give what the
chip team needs to place, connect, time, power, test and analyse the block.
Port behaviour and registers are in *Chambal-IECC interface*, the plan in
*Chambal-IECC specification*.

Figures marked (baseline) come from the baseline layout of 2b9da5a, the last
layout before the final closure run. Each is written again from that run by
the ``make`` target named with it. Figures that rest on the SRAMs'
typical-only views are estimates (see the last section).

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
cells (5% early and late on cell and net delay) and put no check derate on
it. ``make check-liberty`` times the model so and compares it with the flat
timing of the layout at the same corner (see Timing).

Outline and pins
----------------

The block is (baseline) 363.096 x 183.87 um. Every signal pin is on the edge
and layer that the floorplan gives it, on M4 at the west and east edges and
on M5 at the north and south edges. ``make check-lef`` loads the LEF with the
kit's technology LEF in a fresh session, checks this, and prints where each
group lies along its edge.

==============  =====  ======  =====  ============================  ==============================
Group           Pins   Edge    Layer  Span along the edge (um)      Note
==============  =====  ======  =====  ============================  ==============================
``axi_*``       763    west    M4     30.35 to 172.81 (baseline)    NoC AXI4 slave
``sch_*``       671    east    M4     37.07 to 180.97 (baseline)    scheduler links
``apb_*``       92     north   M5     291.85 to 300.59 (baseline)   between the north SRAMs
``fault_*``     5      north   M5     300.68 to 301.07 (baseline)   beside the APB pins
``clk``         1      south   M5     175.79 (baseline)             in the middle of the south row
``rst_n``       1      south   M5     175.88 (baseline)             as ``clk``
``scan_en``     1      south   M5     (baseline)                    as ``clk``
``scan_mode``   1      south   M5     (baseline)                    as ``clk``
``scan_in``     16     south   M5     (baseline)                    as ``clk``
``scan_out``    16     south   M5     (baseline)                    east of the south SRAM row
==============  =====  ======  =====  ============================  ==============================

The block blocks M1 to M9 over its whole outline, so nothing of the level
above runs over it. Its supply pins are the M9 straps (see Power), which the
level above reaches from above M9.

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

In shift both clocks run at 10 ns and every port has 3 ns outside.

The timing model was compared with the flat timing of the layout by
``make check-liberty``, at every corner, with each port timed from its own
clock edge at the clock port, no outside delay and no path between the two
clocks. Each row gives the worst port of the interface from the model and
from the flat layout, and the largest difference of any one port; the check
fails beyond 5 ps.

LIBERTY_TABLE

The model leaves out the exceptions that name an end point: the scan
enable's bound into the APB domain and the bounds of the crossings. It
times those paths as ordinary ones between the two clocks, so the level
above must carry the block's crossing exceptions for the ports of
``apb_pclk`` and for ``scan_en`` (``chambal_iecc.func.sdc``).

Clocks and resets
-----------------

==============  ==============  =========  ==========================================
Clock           Port            Period     Domain
==============  ==============  =========  ==========================================
``clk``         ``clk``         0.909 ns   every register except the APB slave
``apb_pclk``    ``apb_pclk``    10 ns      the APB slave and its half of the request
                                           and acknowledge handshake
==============  ==============  =========  ==========================================

The clocks are asynchronous, and the block needs no relation between them.
Its own tree has a skew bound of 30 ps, and each clock's insertion delay is
in the timing model's clock tree path. The crossings inside the block are:

==================================  ===============  ==========================================
Crossing                            Scheme           Note
==================================  ===============  ==========================================
``rst_n``, ``apb_presetn``          reset            asserted asynchronously, released through
                                                     the two-flop synchronizer of the own domain
APB request and core acknowledge    synchronizer     two flops each way, four-phase handshake
APB reset's log clear request and   synchronizer     two flops each way
its acknowledge
core reset state into ``apb_pclk``  synchronizer     two flops, no reset of its own
request address, write data and     qualified        held for the whole handshake and read only
direction; response data and error                   after the synchronized request or
                                                     acknowledge
==================================  ===============  ==========================================

Each is bounded by one core period (0.909 ns) from the register that
launches it, as a datapath-only maximum delay. The sign-off run of run 12
passed all five.

What each reset alone does:

==================  ======================================  ======================================
Item                ``rst_n`` low (core reset alone)        ``apb_presetn`` low (APB reset alone)
==================  ======================================  ======================================
AXI and east ports  every ready and valid output low        unaffected
cache, tracker,     lost, dirty check lines too             unaffected
read contexts,
queues
region table,       cleared to zero                         unaffected
CTRL, IRQ_ENABLE,
INJECT
FAULT_STATUS, log   kept                                    cleared
fault outputs       held at their values                    low
APB port            an access ends with PSLVERR after at    no access (APB is idle in reset)
                    most two wait states
first access        the first ``clk`` edge after the reset  an APB access from the first
allowed             synchronizer releases (two ``clk``      ``apb_pclk`` edge after the APB reset
                    edges after ``rst_n`` rises); APB       synchronizer releases; the clear of
                    accesses end with PSLVERR until the     the log takes effect on the third
                    APB side has seen the release through   ``clk`` edge after ``clk`` runs
                    its synchronizer, and the region table
                    must be written before the first AXI
                    access
==================  ======================================  ======================================

``rst_n`` must stay low for at least three ``clk`` cycles after the clock
starts, and may be asserted only together with the scheduler's reset and the
NoC port's reset, because a core reset loses the dirty check lines held in
the cache and the reads in flight. Before a planned core reset or clock stop,
software stops write traffic, sets CTRL.FLUSH and waits for FLUSH_BUSY to
clear. After an unplanned core reset, software rewrites every protected
region before it is read again.

Power
-----

The block has one supply, VDD and VSS at 0.63 V at SS. Its supply pins are
the M9 straps of its grid, 1.6 um wide on a 10.8 um pitch.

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

The level above lays its own straps onto the M9 pins, at their pitch and
offset, and feeds them from its bumps. The sign-off drop is measured with
the block fed over every M9 pin, so the SoC's own drop above M9 comes on top.

================================  ======================  ======================================
Figure                            Value                   Run
================================  ======================  ======================================
power on the workload             POWER_PLACEHOLDER       sign-off ``power``
static drop, VDD                  1.40% (est.)            run 12 sign-off ``ir``
static drop, VSS                  1.42% (est.)            run 12 sign-off ``ir``
share of the 3% limit             47% (est.)              run 12
static drop of the final layout   IR_PLACEHOLDER          sign-off ``ir``
================================  ======================  ======================================

Test
----

Scan is a mux-scan of 16 chains, stitched by location after the first
placement, with every flip-flop on a chain except the first stages of the
two crossings that capture another clock. No chain mixes the two clocks or
ends on a synchronizer's first stage. The clock gates take their test enable
from ``scan_en``.

=====  ============  ==============  =================  ============================
Chain  Clock         Flip-flops      Ports              Shift budget
=====  ============  ==============  =================  ============================
0-13   ``clk``       2,688 each      ``scan_in[k]``,    3 ns outside at 10 ns
                                     ``scan_out[k]``
14     ``clk``       2,676           as above           as above
15     ``apb_pclk``  91              as above           as above
=====  ============  ==============  =================  ============================

In shift, ``scan_en`` and ``scan_mode`` are held high and both clocks run at
100 MHz. In the functional mode both are held low. ``scan_mode`` is read by
no cell, so it only marks the mode. The chains shift through the scan flops'
inverting outputs, and ``make scan-sim`` shifts every chain of a netlist in
simulation and reports its length and polarity.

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

SEPARATION_TABLE

The copies share one clock tree, one reset synchronizer, the scan enable
tree and the supply grid, whose rails and straps run across the gap. A fault
of one of these reaches both copies at once and is not seen by the
comparator. The safety analysis must cover them by other means: the clock
and the reset by the SoC's clock and reset monitors, the scan enable by
``scan_en`` being held low in the functional mode, and the supply by the
SoC's voltage monitors.

Estimates
---------

The SRAMs have a typical view only, for timing and for power. What rests on
them is an estimate:

* every path into or out of an SRAM, timed at SS and FF from the typical view
  under a 10% derate (the ports themselves never reach an SRAM without a
  flip-flop),
* the block's power and static drop, with the SRAMs at their typical figures
  (3.1 mW each in the sign-off power run, 6.1 mW for a register file),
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
