Run 27: W-channel error events registered before the log
========================================================

Run 26's repair stage had ``u_axi.err_addr`` among its worst ends, so the
W-channel error events and their line are now registered once before the
log. The run went through the ECO with ``STAGE_MARGINS=report``:

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -33.0     -5,854    +0.7     124,728 cells, 20 of them SRAMs;
                                                38,304 flip-flops
floorplan          -111.2    -23,400   +12.7    53.1% starting utilization
global placement   -231.0    -16,217   -0.7
placement          +46.5     0         +26.2
clock tree         -168.7    -2,078    -33.9    misses -150
repair             +33.4     0         -33.7
hold               +13.7     0         +10.1
global route       +7.4      0         +9.3     133 gcell edges over the held-back share
detailed route     -3.3      -3.3      +9.4     no router marker
ECO                +8.9      0         +9.4     no router marker
=================  ========  ========  =======  ========================================

Only the clock tree stage missed its margin, by 18.7 ps, on two of the
clock-gate enables of the W buffer's entries (``u_axi.u_w_buffer``, entries
6 and 4). A beat is pushed into the buffer unless it goes straight to the
empty head, and that choice depends on the write path's pop, whose logic
starts at the write records in ``u_sched`` (the synthesis estimate's worst
path before run 27 ran from ``u_sched.popped`` through the pop). The
enables thus sit at the end of that path, with the early clock of a gate. The repair stage closed them
(+33.4 ps). Writing the entry whenever a beat arrives, and moving the write
pointer only on a push, would take the pop off the enables; this was not
made.

The standard cells of the ECO's layout, taps left out, add up to 25,905
um2 (25,898 um2 without the tie cells), at the area goal of release 1.1
(25,900 um2).

``make signoff`` then stopped in the final stage, whose flow check found
three input ports driving a hold delay cell instead of their port buffer:

::

   CHECK axi_arlen[3] drives hold39256, which is no buffer
   CHECK axi_awaddr[22] drives hold39637, which is no buffer
   CHECK axi_awaddr[28] drives hold39638, which is no buffer

With the RVT hold-fix cells alone, hold repair had put delay cells on those
port nets. Hold repair now leaves the nets of the input ports alone (run 28).
No sign-off check ran on this layout.
