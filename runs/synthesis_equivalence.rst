Run 1: equivalence of the synthesized netlist
=============================================

The first synthesis of the full RTL gave 165,682 cells and 39,837 registers
(33,750 um2 of cells). Synthesis missed its margin by its own estimate:

.. code-block:: text

   Note: [FLOW-040] 165682 cells, 39837 of them registers, area 33749.6; the clock
   of 909 ps is missed by 369 ps, by an estimate of the layout

The equivalence job of the flow had given no answer on an earlier netlist with
the same interface and macros (exit 2):

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): golden-x no relation between the registers was
   found ... a difference may rest on an open bit of the golden, so golden_x:
   dont_care may pass

Cause
-----

The reference holds an x wherever the RTL reads past the end of a memory whose
row count is not a power of two. Synthesis reports each one (SV-276, in
``queue_fifo`` and the write path's line buffer) and the reference lists them
as ``x`` findings. Under ``golden_x: free`` the netlist has to agree with every
value of such an x, which no netlist can do, so the checker gives up. The
macros were not the cause: they are compared at their pins in both designs.

Fix
---

The equivalence script now reads the reference's findings and sets
``golden_x: dont_care`` when they name ``x``, ``undriven``, ``full_case`` or
``parallel_case``. The scan outputs are removed from the reference and kept as
a plain wire in the netlist's copy, with ``scan_en`` held at 0.

==============================  ==================  ===================
Netlist                         Before              After
==============================  ==================  ===================
synthesized, 165,682 cells      not run             exit 0, 59 s
placed, scan stitched           exit 2 (golden-x)   not yet placed
==============================  ==================  ===================

A planted fault (one AND2 made an OR2) in a placed netlist ended with exit 1.

Not checked
-----------

The placed netlist of the full RTL has not been run: the RTL is being cut
down for area and is not placed until synthesis gives under 90,000 cells.
With ``control_rule: off`` glitches and clock-domain crossings are not judged
by this job.
