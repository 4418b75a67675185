Run 32: reset copies cleared by the synchronizer (stopped in sign-off)
======================================================================

Run 32 built commit 8c22403 from synthesis to GDS and the views at
``FLOW_THREADS=6`` in the working build folder, with every stage margin in
force. Its RTL cleared the ten reset copies asynchronously by ``core_rst_n``
(loading 1 at the next ``clk`` edge) and acknowledged the APB reset's clear
with ``clear_ack``, ``clear_taken`` registered once more and cleared
asynchronously by the safety unit's reset copy.

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -33.0     -10,220   -9.3     125,638 cells, 20 of them SRAMs
floorplan          -92.0     -19,281   +3.5
global placement   -163.3    -11,179   -3.6
placement          +36.9     0         +26.8
clock tree         -87.4     -3,643    -28.4
repair             +29.5     0         -26.4
global route       +2.0      0         +2.7     271 gcell edges over the held-back
                                                share
detailed route     +11.2     0         +4.7     no router marker
ECO                +11.1     0         +7.2     no router marker
=================  ========  ========  =======  ========================================

Every stage met its margin. A sign-off run of lock, design, bench,
placement, goals and crossings passed all but the two cold-stream goals,
with a cell area of 25,759.8 um2.

The whole sign-off run was stopped after its first eight checks had passed,
because the CI job on the same commit failed in ``mutants``: the compiled
bench of the coverage and mutant checks did not build (``'__Vfork_5__sync'
was not declared in this scope``), since the compiler split the extra
bench's long initial block at one of the two forks that the new runs had
added. A look at the new runs under random register start values then
showed a second point. A flop cleared by ``core_rst_n`` is low in silicon
whenever ``rst_n`` is, but a simulation that starts ``core_rst_n`` low sees
no falling edge and never clears it: 5 of 12 random power-ups of
``power_up_late_clock`` hung in the compiled bench. Cleared by ``rst_n``
itself, the copies passed 16 of 16, and the crossing check, run on a
floorplan of that RTL, accepted them as part of ``rst_n``'s reset chain.
It rejected ``clear_ack`` cleared by ``rst_n`` (a reset stage that feeds
the other clock), so the acknowledge went back to ``clear_taken``, taken by
the APB side only while it sees the core out of reset (commit 7ceb9cc,
runs 33 and 34).
