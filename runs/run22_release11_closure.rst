Run 22: closure run of release 1.1
==================================

Run 22 is ``make final`` with the stage margins in force, six threads and an
empty build folder, on the release 1.1 RTL (the tracker's check-word
snapshots held in read contexts 32 to 63) and the release 1.1 flow (commit
60b8d21). The same inputs at eight threads gave a byte-equal final DEF. It is
the closure run, not the release run: the whole sign-off command has not run
on it.

The sign-off checks that read the final netlist through Yosys (``equiv``,
``rtl``, ``structure``, ``crossings`` and ``gatesim`` on the final netlist)
could not read run 22's netlist: the adders split off the port paths had a
net and a cell of one name (``_111635__half``), which the router and the
equivalence checker accept. The nets were renamed (fe95258), and CI and the
own checks now read the written netlist with Yosys (``make netlist-read``,
with a planted name clash that fails it). The layout was built again from
the renamed netlist: every stage figure and the cell area came out as below.

Synthesis
---------

=======================  ===========================  ===========================
Figure                   Release 1.0 (run 20)         Release 1.1 (run 22)
=======================  ===========================  ===========================
cells, with 20 SRAMs     128,325                      124,414
flip-flops               40,552                       38,249
cell area of synthesis   21,369 um2                   20,455 um2
estimate slack           -40.0 ps                     -35.0 ps
=======================  ===========================  ===========================

The flip-flops saved are all in ``u_tracker`` (7,770 to 5,467): the 32 entries'
check words and parities and their 32 clock gates. Every other unit keeps
its count (``u_read`` 8,580, ``u_axi`` 5,895, ``u_sched`` 4,784, ``u_write``
4,083, ``u_cache`` 3,476, ``u_compare`` 3,118, ``u_safety`` 1,380, ``u_main``
and ``u_check`` 731 each).

Outline
-------

At 53%, (20,455 + 2,788 + 9,890) / 0.53 = 62,515 um2 of core, laid out as
353.59 x 176.85 um (6,548 sites by 655 rows) in a die of 357.91 x 181.17 um,
64,843 um2 against run 20's 66,763. The floorplan utilization printed by the
run is 53.0%.

Stages
------

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -35.0               -9.4     margin -40
floorplan          -87.3     -18,936   +4.5     33 adders split, 1,154 nets buffered for
                                                each copy
global placement   -215.2    -41,498   -5.6
placement          +13.7     0         +25.1
clock tree         -101.3    -2,014    -34.2    3,157 leaf changes along the chains
repair             +17.0     0         -34.3
hold               +15.7     0         +10.0
global route       +5.3      0         +7.2     287 gcell edges over the held-back share
detailed route     +11.9     0         +5.0     no router marker
ECO                +11.8     0         +10.1    57.3% utilization, no router marker
=================  ========  ========  =======  ========================================

Every stage met its margin.

Area
----

================================  ==========  ==========  ==========
Cells of the final layout (um2)   Run 20      Run 21      Run 22
================================  ==========  ==========  ==========
scan flops                        14,805      14,810      13,975
synthesized logic and buffers     9,459       9,683       9,376
setup repair                      1,156       987         1,218
hold buffers                      1,070       359         271
clock tree                        400         486         423
scan enable tree                  948         247         228
other repair and ports            336         316         284
total                             28,174      26,888      25,775
================================  ==========  ==========  ==========

Run 22 meets the 1.1 target of 25,900 um2 with 125 um2 to spare (8.5% under
run 20), by the same sum of cell areas that gives run 20's sign-off figure
exactly. Three changes of different kinds were needed: the flow changes of
run 21 (1,286 um2), the snapshot move in the RTL (about 830 um2 of flops and
their logic) and the HB delay cells for hold.

Checks on run 22's layout
-------------------------

=============================  =====================================================
Check                          Result
=============================  =====================================================
sign-off ``slack`` and         pass (42 and 13 items, ``--only`` in a folder of its
``electrical``                 own): setup +16.2 ps (func, SS), hold +10.0 ps (FF);
                               worst slew 301.7 ps of 320 on a clock gate's
                               scan enable pin (est.: SRAM views typical only)
``make check-liberty``         passes at SS, TT and FF; largest difference 2.1 ps
                               (SS clock to output), against run 20's 7.6 ps miss
sign-off ``bench``, ``size``,   pass, each with ``--only`` in a folder of its own,
``structure``, ``equiv``,      on the renamed netlist's layout: equivalence of
``crossings``, ``gatesim``,    the final netlist proved, registers matched to
``rtl``, ``lvs``,              the RTL (``rtl`` 7 of 7), crossings 5 of 5,
``placement``, ``grid``,       gate-level runs 24 of 24, LVS 7 of 7 (traced, the
``macros``, ``goals``          kit has no LVS deck), goals 15 of 15 with
                               ``cell_area_um2`` = 25,775 and die 64,843 um2
                               (goals on the layout before the rename, whose
                               cells and places are the same)
``make lockstep-separation``   passes: gap 12.04 um, no cell of one copy drives
                               the other
``make scan-sim``              all 16 chains shift as restitched
``make correlation-rc``        fails: 59.9% of 28,316 nets within 10% (90%
                               needed), on sign-off's SS extraction of run 22
``make correlation-wns``       passes: global-route estimate 7.1 ps, extracted
                               11.9 ps, 4.8 ps apart (27 ps allowed)
=============================  =====================================================

Not run on run 22: the sign-off checks ``drc``, ``routing``, ``power``,
``ir``, ``corners``, ``parasitics`` as a check, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``rebuilt``, ``faults`` and ``record``, and
the own checks not listed above. These belong to the release run. The DRC deck has not yet seen the HB delay cells,
which the kit's flow leaves out.

Global route overflow
---------------------

The global route leaves 287 gcell edges over the held-back share, 283 of them
by one or two tracks, and detailed routing then leaves no marker. They lie
where release 1.0 had them: above the two west bank pairs, where the banks'
nets leave their channels under the lockstep column, and beside the first
merge memory. Three floorplan trials on the 1.1 outline moved them but did not
remove them:

=============================================  ========  ========================
Trial                                          Overflow  Global route WNS
=============================================  ========  ========================
regions at 0.55, 8.1 um clear of the south     192       -22.7 ps
row, a soft box at the merge memory's corner
regions at 0.50, the same clearance, sparse    295       -4.8 ps
cells under the first merge memory
the same, with HB cells in every hold repair   173       -201.4 ps (reset tree)
the same, HB cells in the hold stage and the   287       +5.3 ps
ECO only, enable leaves of 64 (run 22)
=============================================  ========  ========================

The overflow moved between the bank channels under the lockstep column and
the first merge memory's south edge, and its total stayed between 85 and
300 edges. Run 21 on the old outline had 85. The layout kept is run 22's,
which meets every stage margin and the area goal. The rows held back for the
detailed router on M2 and M3 (a quarter) are the kit's own share, and the
detailed route has met them in every run so far, so detailed routing starts
with that overflow. Removing it would take a floorplan in which the bank
channels under the lockstep column carry fewer nets, for example banks that
face the lockstep pair's own decoders, which was not tried.

Costs of the port-path and copy-input fixes
-------------------------------------------

The 33 adders split off port paths each become a majority gate, an inverter
and two XOR gates, 0.495 um2 in place of 0.204, so 9.6 um2 in all. Their
effect on the port paths' slack was not measured apart from the other
changes. The 2,308 copy-input
buffers take 168 um2 and put one BUFx2 on each input that both copies read.

The extra bench's ``test=context_pressure`` run reports its worst partial
write at 474 cycles from acceptance to the write link on release 1.1,
against 260 on release 1.0: with reads holding most contexts at full rate,
an old-line read may now wait for its entry's context. Its bound is 736
cycles, and the read rate in that run stays at 29.467 GB/s.
