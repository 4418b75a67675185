Run 25: the repaired RTL on an outline of its own
=================================================

The repairs of the flush, the fill slots, the APB crossing and the error log
grew the synthesized cells from 20,455 to 20,542 um2 and the scan growth
from 2,788 to 2,790 um2. In release 1.1's outline that is a starting
utilization of 53.1%, within the one point that the floorplan stage and the
floorplan check allow. This run tried the outline derived for the repaired
netlist at 53.0%: 353.92 x 177.12 um (6,554 sites by 656 rows), a die of
64,998 um2.

The synthesis estimate was -63 ps, past the synthesis margin of -40 ps, so
the run went on with ``STAGE_MARGINS=report``. Placement met the period with
+7.8 ps, which is the evidence for the new synthesis margin
(``runs/margins.rst``, section Repairs of release 1.1).

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -63.0     -10,625   -0.8     estimate of the layout; margin -40
floorplan          -57.8     -7,988    +10.8    53.0% starting utilization
global placement   -226.7    -11,831   +7.3
placement          +7.8      0         +24.9
clock tree         -134.8    -5,217    -9.2
repair             +12.4     0         -9.5
hold               +5.9      0         +10.0
global route       +2.3      0         +7.9     244 gcell edges over the held-back share
detailed route                                  313 router markers; stopped
=================  ========  ========  =======  ========================================

The detailed route left 313 markers, all on M4 at x = 221.8 um between
y = 7 and 29 um, along the pin edge of one south macro: 104 end-of-line
spacing, 104 metal spacing, 52 corner spacing and 51 end-of-line keep-out
markers, which the router put down to pins hemmed in by obstructions or
supply wires. The wider core moved the south macro row by a fraction of a
site; the cause was not traced further. Release 1.1's outline, on which runs 22 to 24 left no marker, was taken back
for the repaired netlist at 53.1% (run 26). Moving the straps or the macros
so that the derived outline routes was not tried.
