Run 4: comparator in its region, scan enable trunk on the upper layers
======================================================================

Same netlist as run 3. Four changes, each for a cause found there:

* The comparator (``u_compare``) joins the exclusive region of ``u_check``,
  where the plan puts it. Left outside, 341 of its flops had been placed inside
  the regions and then pushed out to their edges by legalization.
* The two merge memories face each other across 12 um instead of 5 um.
* The clock gates' test enables get a short tree of their own from the pin,
  because the gates are clocked about 180 ps before the flops.
* The scan enable's trunk nets (span over 100 um and the repeaters) are kept on
  M5 to M7. The placement estimate takes M2 and M3 at 32 ohm/um, and M5 to M7
  have 12 to 19.

Placement
---------

The trunk layers alone took the worst scan enable path from -96.2 ps to
+76.8 ps on the same placement. With the scan enable out of the way, repair
rebuilt the deep RTL cones as well:

.. code-block:: text

   [INFO RSZ-0094] Found 378 endpoints with setup violations.
   STAGE place: WNS 20.6 ps, TNS 0.0 ps, hold -3.0 ps, utilization 56.8%

After the clock tree
--------------------

Repair left only three scan outputs failing (``scan_out[2..4]`` at -45.9,
-33.4 and -5.0 ps); every other end had 15 ps or more. Their chains end in the
comparator, 250 um from the pins, on wires that repair had buffered with
BUFx2 cells (252 ps slew) and then left alone.

At global route the scan enable failed again, by up to 151.9 ps at
``u_sched.info1[37]``. The clock's mean arrival rose to 518 ps on the routes,
the capturing flop was 68 ps earlier than that mean, and the path from the
pin at the south-west corner crossed the whole core through eight buffers.
The overflow moved from the merge channel into the lockstep regions:

.. code-block:: text

   M2   404043 of 1002769   391 edges
   M4   823377 of 1492905   544 edges
   M6   694157 of 1321836    66 edges
   ROUTE overflow on 825 gcell edges

==============================  ============  ============
Figure                          Run 3         Run 4
==============================  ============  ============
placement WNS                   -120.9 ps     +20.6 ps
placement TNS                   -3,948 ps     0
repair WNS                      -156.1 ps     -45.9 ps
global route WNS                -49.3 ps      -151.9 ps
overflow edges                  1,011         825
==============================  ============  ============

The pins of the clock and the scan enable were then moved to the middle of the
south edge (run 5).
