Run 7: wider u_check region, scan enable tree at global placement
================================================================

Same netlist as runs 5 and 6. Changes against run 6:

* The regions are sized at a density of 0.48, near the core's average, so
  that ``u_check`` with the comparator keeps room to spread (44 um wide instead
  of 38 um).
* Global placement builds the scan enable tree as well, so that its timing
  counts the tree as it will be. Placement builds it again on the legal places.
* M4 is held back by 20% in global routing, and the router reroutes for up to
  150 rounds.

Results
-------

.. code-block:: text

   STAGE global_place: WNS -205.5 ps, TNS -60014.4 ps, hold -1.4 ps, utilization 56.6%
   STAGE place: WNS -2.3 ps, TNS -2.3 ps, hold -0.9 ps, utilization 57.1%
   STAGE cts: WNS -140.6 ps, TNS -1426.3 ps, hold -57.3 ps, utilization 58.2%
   STAGE repair: WNS -33.2 ps, TNS -821.1 ps, hold -56.8 ps, utilization 58.2%
   STAGE global_route: WNS -53.1 ps, TNS -740.2 ps, hold 5.0 ps, utilization 59.6%
   ROUTE overflow on 228 gcell edges
   [INFO GRT-9010] 255 gcell edges exceed the adjusted capacity by 257 tracks; all have free tracks.

With the tree at global placement its figure means something: -205.5 ps with
a TNS of -60,014 ps, against -347.2 ps and -2,174,203 ps with repair's tree in
run 6.

The lockstep column cleared at its top, but the overflow moved to its foot
and the west end of the south row (x 50 to 100 um, y 30 to 90 um), where the
first two bank pairs face each other across 5 um channels, and to the merge
channel. The worst path at global route is now the write data of those banks
(``u_cache.g_bank[0]`` ``wd_in[53]`` at -53.1 ps). The wider region made
matters worse, so run 8 goes back to a density of 0.55 and keeps the other
changes.

==============================  ============  ============
Figure                          Run 6         Run 7
==============================  ============  ============
global placement WNS            -347.2 ps     -205.5 ps
placement WNS                   +22.4 ps      -2.3 ps
global route WNS                +11.0 ps      -53.1 ps
overflow edges                  172           228
==============================  ============  ============
