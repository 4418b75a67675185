Run 8: the full RTL to GDS
==========================

Same netlist as runs 5 to 7 (135,393 cells, 41,104 registers). The settings
are run 7's, with the regions sized at a density of 0.55 again. Every stage
ran with its margins reported only.

Stages
------

.. code-block:: text

   STAGE global_place: WNS -226.6 ps, TNS -51719.2 ps, hold -7.3 ps, utilization 56.6%
   STAGE place: WNS 17.1 ps, TNS 0.0 ps, hold -7.6 ps, utilization 57.1%
   STAGE cts: WNS -24.1 ps, TNS -209.7 ps, hold -70.8 ps, utilization 57.8%
   STAGE repair: WNS -35.1 ps, TNS -2245.3 ps, hold -70.2 ps, utilization 57.9%
   STAGE hold: WNS -35.1 ps, TNS -2241.9 ps, hold 10.0 ps, utilization 58.9%
   STAGE global_route: WNS 3.9 ps, TNS 0.0 ps, hold 7.7 ps, utilization 59.4%
   ROUTE overflow on 77 gcell edges
   ROUTE 0 markers left by the router
   STAGE detail_route: WNS 14.0 ps, TNS 0.0 ps, hold 1.4 ps, utilization 59.4%
   ANTENNA 0 nets break the rules after routing
   STAGE eco: WNS 13.7 ps, TNS 0.0 ps, hold 6.3 ps, utilization 59.7%
   STAGE extract: WNS 13.7 ps, TNS 0.0 ps, hold 6.3 ps, utilization 59.7%

Global route left 77 gcell edges over the capacity that it holds back for the
detailed router, at the top of the ``u_check`` region and the gap (x 70 to
100 um, y 130 to 190 um), and the router noted that every one still had free
tracks. The flow counts these as overflow, and the stage failed on them. We
routed in detail anyway, to learn whether they were real. The router finished
in 96 s with no marker, so they were not.

The worst setup path on the extracted routes is from ``axi_rready`` to
``u_axi.axi_rdatapar[26]`` (+13.7 ps), and the worst hold end is the write
data of ``u_cache.g_bank[2]`` (+6.3 ps at the fast corner). The ECO's single
round kept its changes. Detailed routing laid 1,908,645 um of wire and
2,021,040 vias. The GDS merge (KLayout, 283 kit cells, the fakeram macros as
empty cells) took about six minutes, and the hand-off views were written.

=================================  ============
Figure                             Run 8
=================================  ============
setup WNS, extracted, SS           +13.7 ps
hold WNS, extracted, FF            +6.3 ps
router markers                     0
antenna violations                 0
cell area, taps, no macros         29,522 um2
utilization                        59.7%
=================================  ============

Sign-off timing
---------------

The sign-off command's timing groups (slack, electrical, clocks, sdc,
constrained, exceptions) were run on this layout. Its own extraction gave, in
``func``:

=========  ============  ============
Corner     Setup WNS     Hold WNS
=========  ============  ============
SS         +15.6 ps      +25.5 ps
FF         +190.3 ps     +5.9 ps
=========  ============  ============

These are within 2 ps of the flow's own figures (+13.7 and +6.3 ps). The
``shift`` sessions at SS and FF stopped at line 37 of the shift constraints,
where a ``-filter`` option stood on a line of its own inside a bracket, which
Tcl takes as a new command. The line now continues with a backslash, and the
shift mode has to be timed again.

Not checked here
----------------

* The sign-off command's layout, decks, power, logic and bench checks were not
  run.
* Equivalence of the routed netlist was not run.
* The stage margins were only reported. Against the margins now set from
  these runs (see *Stage margins*), every stage of run 8 passes its timing,
  and global route fails on its 77 edges.
