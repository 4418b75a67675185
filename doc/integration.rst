Integration notes
=================

Chambal-IECC is delivered as a hard block with its GDS, LEF, Liberty for each
corner, netlist, SPEF and SDC, all built by ``make`` from this repository. It
is placed once for each of the SoC's four LPDDR5X channels, between the
channel's NoC port and its scheduler.

Connections
-----------

* West edge: the NoC's 256-bit AXI4 master. Only 32-byte beats, INCR bursts of
  1 to 16 beats that do not cross 4 KB, and WRAP bursts of two beats are
  served. Anything else gets SLVERR.
* East edge: the channel scheduler's request, write data and read data links.
  The scheduler abuts the block, which gives its links 345 ps of the cycle.
* North edge: the APB bus of the channel's configuration bridge, and the fault
  outputs to the SoC fault collector.
* South edge: ``clk``, ``rst_n`` and the scan ports.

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

Resets and clock stops
----------------------

``rst_n`` must be asserted only together with the scheduler's reset and the
NoC port's reset, because a core reset loses the dirty check lines held in
the cache and the reads in flight. Before a planned core reset or clock stop,
software stops write traffic, sets CTRL.FLUSH and waits for FLUSH_BUSY to
clear. After an unplanned core reset, software rewrites every protected
region before it is read again. The error log and the sticky fault status
survive a core reset, so the cause of a fault whose reaction was a core reset
can still be read. They are cleared by software or by ``apb_presetn``.

An APB access made while the core is in reset completes at once with
PSLVERR, so a bridge never hangs on a channel that is held in reset.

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

Power and timing
----------------

The block's static IR drop budget is 3% of the supply on each rail. The SoC
grid above the block adds its own drop, so the level above must keep its
share within the SoC's total. The port budgets, the 27 ps setup and 8 ps hold
uncertainty and the derates are in the SDC files under ``flow/constraints``.
The figures that rest on the SRAMs' typical-only timing models are estimates.
