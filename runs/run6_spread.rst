Run 6: spreading the placement
==============================

Same netlist as run 5. The overflow of run 5 lay in the lockstep column, where
the placer had packed cells to its target density of 62% while the core
averaged about 52%. Three changes:

* The placement target density is 0.56, near the average, so that no area
  packs its pins tighter than it must.
* M2 is held back by 25% in global routing, as the kit's own flow does,
  instead of 40%. M2 was 41% used overall.
* The scan outputs get repeaters of their own from the last flop of each chain
  to a port buffer at the pin (42 repeaters), in place of the weak buffers that
  repair had left on these 250 um wires.

Results
-------

.. code-block:: text

   STAGE place: WNS 22.4 ps, TNS 0.0 ps, hold -7.4 ps, utilization 57.1%
   STAGE cts: WNS -15.9 ps, TNS -81.4 ps, hold -73.2 ps, utilization 57.8%
   STAGE repair: WNS -93.1 ps, TNS -3138.3 ps, hold -72.5 ps, utilization 57.9%
   STAGE global_route: WNS 11.0 ps, TNS 0.0 ps, hold 6.1 ps, utilization 59.0%
   ROUTE overflow on 172 gcell edges

The overflow fell from 1,522 to 172 edges, all horizontal, at the top of the
``u_check`` region and the gap (x 70 to 100 um, y 120 to 190 um). Global route
with M4 held back by 20% instead of 25% left 73 edges, and the router's own
note says that these exceed only the share held back:

.. code-block:: text

   [INFO GRT-9010] 84 gcell edges exceed the adjusted capacity by 88 tracks; all have free tracks.

The ``u_check`` region, sized at a density of 0.55 for ``u_check`` and the
comparator, was filled to 55.4% by a placement aiming at 56%, while the rest
of the core stood at 50.1%. It had no room left to spread.

Repair after the tree
---------------------

Repair's own last pass ended at -7.3 ps against its 10 ps margin, but the
stage ended at -93.1 ps. The last legalization moved buffers of the
synchronous reset from ``u_core_reset_sync.rst_n_out``, which repair had built
as a string of twelve BUFx2 cells feeding an INVx4 with 28 loads and 210 ps of
slew. Repair at global route mended it (+11.0 ps). The reset reaches every
register's reset logic and, like the scan enable, deserves a tree of its own;
this is not done yet.

==============================  ============  ============
Figure                          Run 5         Run 6
==============================  ============  ============
placement WNS                   -102.4 ps     +22.4 ps
global route WNS                -18.3 ps      +11.0 ps
global route hold at FF         8.1 ps        6.1 ps
overflow edges                  1,522         172 (73 with M4 at 20%)
==============================  ============  ============
