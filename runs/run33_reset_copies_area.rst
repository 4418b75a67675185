Run 33: reset copies cleared by rst_n, cell area over the goal
===============================================================

Run 33 built commit 7ceb9cc from synthesis to GDS and the views at
``FLOW_THREADS=6`` in the working build folder, with every stage margin in
force, and again from commit a49c0b5, whose constraints differ only in the
reasons of the reset exceptions. Both builds gave the same figures at every
stage.

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -32.0     -6,566    +3.2     125,804 cells, 20 of them SRAMs;
                                                38,320 flip-flops, 14 with an
                                                asynchronous clear
floorplan          -138.2    -22,540   +15.6
global placement   -70.4     -2,398    -5.1
placement          +31.7     0         +25.0
clock tree         -148.5    -923      -29.5    meets -200
repair             +24.3     0         -30.7
global route       +9.4      0         +4.8     253 gcell edges over the held-back
                                                share
detailed route     +2.2      0         +2.8     no router marker
ECO                +5.8      0         +6.4     no router marker
=================  ========  ========  =======  ========================================

Every stage met its margin, but the cell area after the ECO is 25,915.1 um2
against release 1.1's goal of 25,900 (run 32: 25,759.8). By class, from the
same script as run 31's record:

=====================  ========  ========
Class                  Run 32    Run 33
=====================  ========  ========
logic and flip-flops   22,605.8  22,630.9
inverters              1,494.0   1,512.2
buffers                936.1     929.5
clock tree buffers     418.5     552.8
hold cells             305.4     289.6
total                  25,759.8  25,915.1
=====================  ========  ========

The clock tree makes the difference. On run 33 the tree of ``clk`` has
3,569 buffers and 3,053 leaves against 2,797 and 2,558, and below the 209
clock gates it has 705 leaves that drive fewer than ten registers (mean span
8.4 um) against 102 on run 32. The sink clusters are therefore bounded
neither by their size (24) nor by their diameter (40 um). The netlists of
runs 32 and 33 differ only in the reset copies and the clear, and the
placement alone gives these trees.

Three attempts were made on run 33's database, each from the stage that it
changes:

===================================================  ============  ==========  ========================
Attempt                                              Cell area     ECO setup,  Result
                                                     um2           hold ps
===================================================  ============  ==========  ========================
the ECO gives setup slack above its margin back for  25,914.8      +5.8, +6.3  not kept: 0.3 um2
cell area (``eco_recover_area 1``)                                             back
area recovery after the repair stage's setup repair  25,915.1      +5.8, +6.4  not kept: the repair
                                                                               already sizes every cell
                                                                               for slack and area
clock tree leaves aiming at 50 ps of slew instead    25,910.5      +25.6,      kept (run 34): 81 um2
of the libraries' 37.5 ps                                          +5.8        of clock buffers and 45
                                                                               of hold cells off, 81
                                                                               more of logic
===================================================  ============  ==========  ========================

The third attempt keeps the clock tree's leaf slew of 60.7 ps at the worst
register against 60.8 ps, and it has four times the setup slack, so run 34
builds with it. The cell-area goal stays missed by 10.5 um2 and is listed
in ``signoff/pending`` with this record. Runs 30 to 33, on netlists that
differ in a few flops, gave 25,921, 25,886, 25,760 and 25,915 um2, so the
goal lies inside the spread that placement alone gives.
