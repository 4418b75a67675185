Runs 11 and 12: power grid, input buffers and the global-route repair
=====================================================================

Run 11 took the RTL with the APB reset's log clear request (9016a4b), the
fitted layer RC table and the scan enable's new bound into the APB domain to
GDS. Run 12 added what run 10's sign-off run and run 11 called for, from a
clean checkout of 3ad2469 with ``make signoff`` at six checks at a time.

Stages
------

=================  =========  =========  =========  =========
Stage              run 11     run 12     run 11     run 12
                   WNS ps     WNS ps     hold ps    hold ps
=================  =========  =========  =========  =========
synthesis          -16.0      -16.0      +1.4       +1.4
floorplan          -19.4      -19.4      +13.0      +13.0
global placement   -167.5     -251.6     -0.9       -1.2
placement          +27.8      -7.1       -0.9       +22.4
clock tree         -38.2      -28.6      -69.3      -23.4
repair             +33.5      +29.2      -68.5      -20.2
hold               +6.3       +27.3      +10.0      +10.0
global route       -83.0      -77.6      +8.1       +7.9
detailed route     -2.0       -5.6       +4.8       +6.7
ECO                +6.8       +8.1       +6.9       +7.1
=================  =========  =========  =========  =========

Global route left 362 (run 11) and 453 (run 12) gcell edges over the share
that it holds back, and the detailed router left no marker in either run.
Run 12's final stage reported two faults of the flow's constraint check,
queries with -quiet that find nothing on purpose in the new reference-pin
walk; the check now leaves those out (e620e32).

Power grid
----------

The flow's grid estimate (``make ir-estimate``) read 76.7 mV on run 10's
layout, where sign-off read 76.8 mV. On run 11's placement, with the grid
rebuilt each time, the worst VDD drop was:

=====================================================================  ========
Grid (width and pitch in um; sram M5 is the macro grid's own strap)    drop
=====================================================================  ========
run 10: M6 0.288/10.8, M7 0.544/21.6, M8 and M9 1.6/21.6                11.0%
M5 at 2.7 and M6 at 5.4                                                 6.9%
M6 at 5.4, M7 at 10.8, M8 at 5.4, M9 at 10.8, sram M5 0.216/1.08        2.2%
M6 as run 10, M7 at 5.4, M8 at 5.4, M9 at 10.8, sram M5 0.216/1.08      2.9%
as the last, with M6 0.576 wide                                         2.4%
as the last, with M6 0.864 wide                                         0.8%
=====================================================================  ========

The third grid routed at -98 to -136 ps on trial layouts: it doubles the M6
straps, and M6 is the only horizontal layer over the macros, so the nets
from the pin channels to the tracker went around the merge memories. The
fifth grid routed at +7.5 ps on a trial layout and reads 2.42% there; it is
the grid of run 12.

Global-route repair
-------------------

The setup repair of the global-route stage had been taken back in every run
(RSZ-9930), because its worst endpoints were scan_en paths into SE pins
behind the fixed enable tree. With those paths left out of that repair, it
ends with positive slack on the estimate and the repairs stand.

Correlation of the global-route estimate
----------------------------------------

On run 11 the global-route estimate read -83.0 ps against -10.0 ps after
extraction at the slow corner (73 ps apart). Two endpoints carry it,
u_tracker.t3_group_bad[1] and [3]: five nets of those paths cross
u_tracker.g_merge_data[0] twice, and their global routes are 169 to 260 um
long against 48 to 63 um drawn. M6 is the only horizontal layer over the
macro, and the held-back share leaves 6 of its 8 tracks per gcell there.
Without those two endpoints the difference is about 7 ps. Holding back less
of M6 brought the estimate within 3 to 9 ps of the extraction, but without
the detours the repairs no longer buffered those nets and the routed layout
missed by 104 to 125 ps. A placement that keeps that logic on one side of
the macro is the fix, and has not been tried.

Sign-off
--------

See the README for the result of run 12's sign-off run.
