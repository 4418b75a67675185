Run 34: reset copies cleared by rst_n, to GDS and the whole sign-off
=====================================================================

Run 34 built commit 755fa1f (RTL of 7ceb9cc, clock tree settings of
8c8db9c) from global placement on, at ``FLOW_THREADS=6`` in the working
build folder, with every stage margin in force; synthesis and the
floorplan are run 33's. ``make signoff SIGNOFF_JOBS=6`` then ran the whole
sign-off command with ``--record`` and the project's own checks. The RTL
changes from run 31 are in the top's reset copies and in the safety unit's
clear:

* The ten reset copies (``core_reset_axi`` to ``core_reset_safety``) had no
  reset and took ``core_rst_n`` only at ``clk`` edges. With ``clk`` stopped
  they kept their power-up value, or the 1 of before a clock stop, so the
  APB side took the core as running and waited for an acknowledge that a
  core without a clock never gives, and a unit whose copy powered up at 1
  ran the first ``clk`` edge out of reset. They are now cleared
  asynchronously by ``rst_n`` and load ``core_rst_n`` at each ``clk`` edge,
  so every unit still leaves reset one cycle after the synchronizer, in the
  same cycle.
* The APB side ended the clear request on the synchronized ``clear_taken``,
  which has no reset, so a power-up value of 1 ended the clear before
  ``clk`` ran. The APB side now takes that acknowledge only while it sees
  the core out of reset, which it cannot before ``clk`` has run the core out
  of reset.

The one flow change from run 33 (``runs/run33_reset_copies_area.rst``) is
that the clock tree's leaves aim at 50 ps of slew instead of the libraries'
37.5 ps.

Run 32 (``runs/run32_reset_copies_first.rst``) laid out a first form of
this mend and was stopped in its sign-off run.

The three extra bench runs ``power_up_late_clock``, ``reset_clock_stopped``
and ``clear_clock_stopped`` fail on commit 7c8d2af and pass on 7ceb9cc. The
first two fail there on an APB read of ID or IRQ_ENABLE that has no PREADY
after 50 wait states. The third fails on a fault of before the resets seen
after them, for example ``register 0x010 reads 0x00000008`` (FAULT_STATUS
PARITY) and ``0x020 reads 0x80000101`` (LOG_INFO) after a wrong-parity read
taken one edge before ``clk`` stopped. Every other locked and extra run
passes in the simulator. In the compiled bench with random register start
values, ``power_up_late_clock`` passed 16 of 16 power-ups, and the other
two new runs passed 2 of 8 seeds and stopped in the other six on the
known assertions at time zero (README, Open), with no bench failure.

Stages
------

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -32.0     -6,566    +3.2     run 33's: 125,804 cells, 20 of them
                                                SRAMs; 38,320 flip-flops
floorplan          -138.2    -22,540   +15.6    run 33's
global placement   -70.4     -2,398    -5.1     as run 33
placement          +31.7     0         +25.0    as run 33
clock tree         -83.6     -1,950    -35.5    meets -200; 3,639 buffers, 3,239 leaves,
                                                skew 25.5 ps
repair             +27.5     0         -33.2
global route       +2.6      0         +6.1     242 gcell edges over the held-back
                                                share
detailed route     +25.6     0         +5.8     no router marker
ECO                +25.6     0         +5.8     no router marker
extraction         +25.6     0         +5.8
=================  ========  ========  =======  ========================================

Every stage met its margin. The scan stage swapped 38,303 flops; the 14
flops with an asynchronous clear (the two synchronizers and the ten copies)
have no scan twin, and three first stages of crossings stay off the chains,
so run 31's 38,313 scan flops lose the ten copies.

Cell area
---------

=====================  ========  ========
Class                  Run 31    Run 34
=====================  ========  ========
logic and flip-flops   22,596.5  22,711.6
inverters              1,470.7   1,533.6
buffers                979.5     949.8
clock tree buffers     588.8     471.3
hold cells             250.2     244.2
total                  25,885.7  25,910.5
=====================  ========  ========

The goal of 25,900 um2 is missed by 10.5 um2. Run 33's record gives the
cause and the three attempts, and the goal is listed in
``signoff/pending``.

Cold streams
------------

The cold read and write streams read 27.477 and 27.576 GB/s against release
1.0's 27.478 and 27.577, as on runs 30 and 31. Run 31's record put this on
the scheduler interface's three-cycle pacing tick, but that was not shown:
with the tick reset to each of its two other phases the figures do not
move, and the streams have no partial write, so the tick never paces a
read. A trace of every port handshake of the stream, on the current RTL and
on a copy whose scheduler interface leaves reset one cycle later, shows the
cause. From the first AR and AW (cycle 1,303 in both) the handshakes are
equal up to the first east request. The copy sends the first write request
in cycle 1,322 instead of 1,321, and then every later east request, data
beat, read beat and AXI response comes exactly one cycle earlier than on
the current RTL, to the end of both streams.

The request arbiter's turn (``write_turn`` in ``sched_if``) passes between
reads and writes at every grant and in every cycle when its own side has
nothing to grant, so it alternates in each idle cycle. Its phase when the
stream starts thus follows the parity of the idle cycles since reset, and
the units have left reset one cycle later since run 30. Three attempts at
that cause were simulated on copies of run 32's RTL (8c22403), whose stream
figures are those of 7ceb9cc, and none was kept:

====================================  ==============  ===============  ===============================
Attempt                               Read, write     Cold partial     Result
                                      stream GB/s     cycles per line
====================================  ==============  ===============  ===============================
the idle turn rests on reads          26.493, 26.568  4.587            both streams and the cold
                                                                       partial lines slower
the turn held while both sides idle   no figure       no figure        every locked run hangs: the
                                                                       tracker's snapshot reads need
                                                                       the turn off the write side
a lone waiting side granted in the    27.477, 27.577  4.427            the read stream still short,
same cycle                                                             the cold partial lines slower
current RTL                           27.477, 27.576  4.361
====================================  ==============  ===============  ===============================

The third attempt also puts the other side's waiting terms on every grant,
which the turn register was built to keep off. Releasing every unit two
cycles after the synchronizer gives 27.478 and 27.577 again, but it would
choose the reset's latency for the bench's start and not for the design,
so it was not tried as a fix. Both goals stay listed in ``signoff/pending``
with this cause.

Sign-off
--------

``make signoff SIGNOFF_JOBS=6`` ran from 03:05 to 05:44 on a machine that
also ran the CI job twice for 11 minutes each; the sign-off command took
about 2 h 38 min and the own checks 4 minutes. Its last lines:

.. code-block:: text

   OPEN  goals        12 of 15 items passed, 0 s
           fail cell_area_um2: 25911 (at most 25900) [open: ...]
           fail bench_read_stream_gbytes_per_s: 27.477 (at least 27.478) [open: ...]
           fail bench_write_stream_gbytes_per_s: 27.576 (at least 27.577) [open: ...]
   SIGNOFF OPEN chambal_iecc (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``crossings`` (5 of 5) and ``electrical`` among
them, and ``goals`` failed only on its three listed items, so the verdict is
open and not signed off. From the report: setup +31.0 ps (func SS), hold
+3.9 ps (FF, est.), power 168.6 mW on the workload (est.), static drop
1.55% on VDD and 1.47% on VSS (est.), die 64,843 um2, coverage 99.8% of
lines and 99.3% of branches, 28 of 30 and 16 of 20 mutants caught with the
same six survivors (21, 28, 97, 98, 102 and 105), gate-level runs 24 of 24,
equivalence proved, DRC clean with 215,140 markers of stock-block rules not
judged, LVS and routing clean. ``runs/signoff.csv`` holds this run's
record.

Own checks
----------

``make own-checks`` ran on the same layout. The floorplan check, the
lockstep check, the SLVT share, the scan shift of all 16 chains, the
four-state run, ``correlation-wns`` (global route 2.6 ps against 25.6 ps
extracted, 22.9 ps apart, limit 27), the port-register clocks, utilization,
``check-lef``, ``lockstep-separation`` (gap 12.04 um) and the read of the
final netlist passed. Two failed, and both are listed in
``signoff/pending``:

* ``correlation-rc``: 57.5% of 28,457 nets within 10%, as before.
* ``check-liberty``: at SS the model asks 5.1 ps more setup of
  ``axi_rready`` than the flat layout (-15.3 against -20.4 ps), over the
  5 ps tolerance and on the safe side. Every other port at SS and every port
  at TT and FF are within 5 ps (largest 1.5 ps). The worst flat path runs
  through the input buffer, a hold cell and the AXI read buffer's enable
  fan-out (an INVx5 driving 35 fF at 80 ps of slew) to
  ``u_axi.axi_rdata[16]``. The cause in the model writer was not looked into.

``lockstep-separation`` also shows one clock leaf net, ``clknet_leaf_0_clk``,
that reaches registers of both copies (none on runs 31 and 33); the check
does not fail on it, and the integration notes count it as shared.

Estimates
---------

* The hold figure, the power and the drop rest on the SRAMs' typical-only
  views and are estimates.
* The cold-stream traces and attempts above ran in the simulator on copies
  of the RTL and were not laid out.
