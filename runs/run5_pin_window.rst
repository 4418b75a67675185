Run 5: clock and test pins in the middle of the south edge
==========================================================

The RTL had moved on (135,393 cells, 41,104 registers, 31,699 um2, synthesis
estimate -96 ps). Changes against run 4:

* The south macro row opens a 10 um window after its third pair, and the
  clock, reset and test inputs enter there instead of at the south-west
  corner. The longest run from these pins to a register drops from about
  480 um to about 360 um.
* A leaf of the scan enable tree takes at most 16 sinks within a half
  perimeter of 20 um. Leaves of nine sinks had spread over 140 um of wire, with
  117 ps of slew at the pins.
* Global placement runs routability-driven as well.
* ``scan_mode`` gets its delay without a reference pin (see below).

Results
-------

.. code-block:: text

   STAGE place: WNS -102.4 ps, TNS -3724.5 ps, hold -7.5 ps, utilization 57.0%
   STAGE repair: WNS 6.8 ps, TNS 0.0 ps, hold -57.0 ps, utilization 57.7%
   STAGE hold: WNS 3.0 ps, TNS 0.0 ps, hold 10.0 ps, utilization 58.5%
   STAGE global_route: WNS -18.3 ps, TNS -63.5 ps, hold 8.1 ps, utilization 58.8%
   ROUTE overflow on 1522 gcell edges

The scan enable is no longer the limit at global route (-18.3 ps at
``u_safety.region_register``, against -151.9 ps in run 4). At placement the
worst paths are now in the RTL, from ``axi_rready`` and ``axi_bready`` into the
output parity (-102.4 and -85.0 ps), which repair had rebuilt in run 4 and did
not in this run.

The overflow grew and stays in the lockstep column (x 50 to 110 um, y 100 to
190 um), on M2 (990) and M4 (1,169). Routability-driven placement did not
spread it. The average cell density is about 52%, while the placer packed
areas to its target of 62%, and M2 was held back by 40% where the kit holds
back 25%.

Unread test mode
----------------

After the tree, the flow's check reported ``scan_mode`` as an unconstrained
endpoint. No cell reads it, and an input delay with a reference pin turns an
unread port into an endpoint of its own. Its delay now names only the clock,
and sign-off lists it as an unread input with a reason.

==============================  ============  ============
Figure                          Run 4         Run 5
==============================  ============  ============
placement WNS                   +20.6 ps      -102.4 ps
repair WNS                      -45.9 ps      +6.8 ps
hold stage, hold at FF          10.0 ps       10.0 ps
global route WNS                -151.9 ps     -18.3 ps
overflow edges                  825           1,522
==============================  ============  ============
