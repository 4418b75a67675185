Run 33: reset copies cleared by rst_n, to GDS and the whole sign-off
=====================================================================

Run 33 built commit 7ceb9cc from synthesis on, at ``FLOW_THREADS=6`` in the
working build folder, with every stage margin in force. The RTL changes from
run 31 are in the top's reset copies and in the safety unit's clear:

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
synthesis          -33.0     -10,220   -9.3     125,638 cells, 20 of them SRAMs;
                                                38,321 flip-flops, 15 with an
                                                asynchronous clear
floorplan          -92.0     -19,281   +3.5     53.2% starting utilization
global placement   -163.3    -11,179   -3.6
placement          +36.9     0         +26.8
clock tree         -87.4     -3,643    -28.4    meets -200
repair             +29.5     0         -26.4
global route       +2.0      0         +2.7     271 gcell edges over the held-back
                                                share
detailed route     +11.2     0         +4.7     no router marker
ECO                +11.1     0         +7.2     no router marker
extraction         +11.1     0         +7.2
=================  ========  ========  =======  ========================================

Every stage met its margin. The scan stage swapped 38,303 flops; the 15
flops with an asynchronous clear have no scan twin, and three first stages
of crossings stay off the chains, so run 31's 38,313 scan flops lose the
ten copies. The global route left 271 edges over the held-back share
against run 31's 159, and the detailed route left no marker.

Cell area
---------

Cell area by class after the ECO, from the same script on both layouts:

=====================  ========  ========
Class                  Run 31    Run 32
=====================  ========  ========
logic and flip-flops   22,596.5  22,605.8
inverters              1,470.7   1,494.0
buffers                979.5     936.1
clock tree buffers     588.8     418.5
hold cells             250.2     305.4
total                  25,885.7  25,759.8
=====================  ========  ========

The goal of 25,900 um2 is met. The new placement took a clock tree of
170 um2 less buffer area and 55 um2 more hold cells.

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
that cause were simulated on copies of the RTL, and none was kept:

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

SIGNOFF_RESULT

Own checks
----------

OWN_CHECKS_RESULT

Estimates
---------

* The hold figure, the power and the drop rest on the SRAMs' typical-only
  views and are estimates.
* The cold-stream traces and attempts above ran in the simulator on copies
  of the RTL and were not laid out.
