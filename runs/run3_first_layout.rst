Run 3: first layout of the full RTL
===================================

The RTL as of its first area rework (134,392 cells, 41,080 registers, 31,614
um2 with the macros) went through the flow as it stood, with the stage
margins only reported. The floorplan sized the core at 362.83 x 181.44 um
(53.9%).

Placement stopped at its legality check
---------------------------------------

.. code-block:: text

   [WARNING DPL-9532] 256 of them are fixed and lie under a placement blockage,
   first TAP_TAPCELL_ROW_163_2562.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The taps are placed before the gap between the copies is blocked, so a column
of them stood in the gap. The floorplan now removes the taps under the gap.
The gap (12 um) is narrower than the tap distance (25 um), so the cells beside
it keep a tap within reach.

The scan enable decided every path
----------------------------------

Global placement ended at -352.9 ps, and the first 5,977 failing endpoints of
placement's repair were scan enable pins:

.. code-block:: text

   0 | ... | -356.280 |  -316821.7 |   5977 | u_cache.slot_victim_line\[16\]$_DFFE_PP_/SE
   1s| ... | -333.107 |  -882773.5 |  15456 | u_cache.line_dirty\[36\]$_DFFE_PP_/SE

Repair rebuilt the net of 41,232 loads as strings of inverters and weak
buffers, and then gave up. A tree of our own now replaces it: the sinks are
cut in halves across their longer side, a buffer stands at the centre of its
loads every three cuts, and repeaters stand on every edge over 150 um. It is
built after the first legalization, because a tree built at global placement
was rebuilt again by the timing-driven placer, and its clusters were torn
apart when legalization moved the comparator's flops out of the regions (up to
44 um). The tree is kept from repair. With it, placement reached -120.9 ps
with a TNS of -3,948 ps (from -316,822).

After the clock tree
--------------------

.. code-block:: text

   clock tree   WNS -169.6 ps, TNS -127356 ps
   repair       WNS -156.1 ps, TNS -136131 ps, 9,746 of the 9,985 failing ends at SE pins
   global route WNS  -49.3 ps, TNS    -521 ps, overflow on 1,011 gcell edges

The port budgets count from the mean clock arrival (about 400 ps), while the
clock gates are clocked about 180 ps earlier, so the scan enable's 460 ps
through six buffer levels missed at the gates by up to 118 ps. The overflow
sat west of ``u_check`` (x 40 to 70 um), where the comparator's flops had been
pushed out of the region, and in the 5 um channel between the two merge
memories, which have 1,042 pins facing each other.

==============================  ============  ============  ============
Stage                           Before        Tree          Note
==============================  ============  ============  ============
global placement WNS            -352.9 ps     -235.0 ps     repair's tree
placement WNS                   failed        -120.9 ps
placement TNS                   failed        -3,948 ps
global route WNS                not reached   -49.3 ps      1,011 edges over
==============================  ============  ============  ============

The changes that followed are in run 4.
