Run 24: hold repair with the hold-fix cells alone, on release 1.1's netlist
==========================================================================

Hold repair freed the HB delay cells of every flavour, SLVT included, while
the technology set-up names BUFx2 and HB1xp67 to HB4xp67 in RVT as the
hold-fix list. From this run on, every hold repair (the hold stage, the
global route and the ECO) runs with every other buffer and delay cell barred
(``with_hold_cells`` in ``flow/common.tcl``), and the layout's own don't-use
list comes back after it. The run also carried the new check of the starting
utilization, which gave 53.0% for release 1.1's netlist in its outline.

The first try ran the whole ECO under the bar. The stages matched run 22's
up to the hold stage (+15.7 ps, hold +10.0 ps); the global route ended at
-10.8 ps (run 22: +5.3 ps) after its hold repair added 2,229 buffers, and the
detailed route at +15.8 ps. The ECO then ended at -66.5 ps:

::

   u_core_reset_sync.rst_n_out ... load_slew52304 (BUFx3_ASAP7_75t_R)  64.8
   rebuffer20607 (INVx8_ASAP7_75t_SL)                                 150.8
   ... u_cache.fill_request_line[23]/D                        slack   -66.5
   RCX-0952: 1 pin past its library's limit of slew, the worst by 24 %: rebuffer20607/A

The ECO's rounds repair setup, slew and hold together. Under the bar they
could neither size the reset tree's buffer nor add another, so the slew on
the reset tree stayed 24% over its limit and both rounds were undone. The
ECO now repairs setup and slew first with every cell that the layout may use
and hold afterwards under the bar (``flow/eco.tcl``, and a hold switch of the
routed repair in ``tools/``). Run again from the clock tree, the ECO kept its
first round and ended at +9.8 ps setup and +7.1 ps hold, with no router
marker; the hold rounds found nothing under the 5 ps hold margin.

=================  ========  ========  =======
Stage              WNS ps    TNS ps    hold ps
=================  ========  ========  =======
hold               +15.7     0         +10.0
global route       -10.8     -18.1     +6.9
detailed route     +15.8     0         +7.3
ECO, one set       -66.5     -868.4    +7.2
ECO, split         +9.8      0         +7.1
=================  ========  ========  =======

The run went no further than the ECO, and its cell area was not taken.
