Run 26: the repaired RTL in release 1.1's outline
=================================================

The repaired netlist starts at 53.1% in release 1.1's outline. The run went
through the ECO with ``STAGE_MARGINS=report``, because the clock tree, repair
and hold stages missed their margins:

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -63.0     -10,625   -0.8     margin -70 from this run on
floorplan          -57.8     -7,988    +10.8    53.1% starting utilization
global placement   -208.3    -32,491   -6.5
placement          -21.5     -130      +26.6
clock tree         -197.5    -18,692   -41.2    misses -150
repair             -158.2    -28,748   -40.2    misses 0
hold               -158.2    -28,748   +10.0    misses 0
global route       +5.0      0         +7.3     175 gcell edges over the held-back share
detailed route     +8.9      0         +8.4     no router marker
ECO                +8.8      0         +8.4     no router marker
=================  ========  ========  =======  ========================================

After the clock tree the worst ends were the clock-gate enables of the W
buffer's entries (-197.5 ps), whose push waits for the write path's pop. The
repair stage rebuilt 707 cones and took those to -91 ps, but stopped with the
target taken to be out of reach (RSZ-9960) at -158.2 ps on the core reset's
synchronous fan-out:

::

   u_core_reset_sync.rst_n_out/QN                               520.9
   ... 14 load_slew buffers (BUFx6f) in a row                   978.6
   rebuffer26174/Y (INVx2_ASAP7_75t_SL), 22 loads       399.8  1378.3
   u_cache.line_valid[75]/D                             slack  -158.2

The global route's repair mended both, and the detailed route and the ECO met
the period with 8.8 ps and hold with 8.4 ps. Among the repair's worst ends
was also ``u_axi.err_addr`` (-149 ps at its second step), a path that the
repair of LOG_ADDR had made: the write path's pop and the mapping of the
beat's line through the region table met in one cycle there. The W-channel
error events are now registered once before the log (run 27).

The standard cells of the ECO's layout, taps left out, add up to 26,128 um2,
against 25,735 um2 for release 1.1's netlist in the same flow (run 24). By
this count the repaired layout would miss the area goal of release 1.1
(25,900 um2) by about 230 um2. About 87 um2 of the difference is synthesized
logic and most of the rest repair buffers. No sign-off run was made on this
layout.
