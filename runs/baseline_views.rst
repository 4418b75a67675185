Hand-off views of the baseline layout
=====================================

The views of the baseline layout of 2b9da5a were written with the view
targets of the hand-off, from the finished run and without building anything
in it (``make views VIEWS_OF_RUN=1``), and the view checks were run on them:
the timing model of each corner against the flat timing of the layout, the
LEF against the floorplan, and the separation of the lockstep pair on the
final DEF. Each session ran on two threads. The views took 4.5 minutes and
the three corners' model check 38 s.

Views
-----

The manifest lists the GDS, LEF, netlist, the Liberty and SPEF of SS, TT and
FF and the SDC of func and shift. The three SPEF files are the one
extraction, because the kit has one set of rules.

::

    corner        slow     sign-off SS, 0.63 V, 100 C, chambal_iecc.slow.lib and .spef
    corner        typical  sign-off TT, 0.7 V, 25 C, chambal_iecc.typical.lib and .spef
    corner        fast     sign-off FF, 0.77 V, 0 C, chambal_iecc.fast.lib and .spef
    mode          func     chambal_iecc.func.sdc
    mode          shift    chambal_iecc.shift.sdc

Timing model against flat timing
--------------------------------

``make check-liberty`` times each model in a wrapper under the layout's cell
and net derates and the flat layout with its SPEF, from the same boundary.
TT and FF pass, with every port within 2.4 ps. SS fails on one port of
1,563: the model asks for 67.5 ps of setup at ``axi_wvalid`` where the
layout needs 61.4 ps. The arc is the same when the model is written from the
check's own boundary constraints, so it is the model writer's, and it errs
on the safe side. Every other port at SS is within 3.1 ps.

================  =====================  =====  =========  =========  =====================  ======
Interface         Figure                 Ports  Model ps   Flat ps    Largest difference ps  Result
================  =====================  =====  =========  =========  =====================  ======
west AXI          setup                  443    67.5       61.4       +6.1                   FAIL
                  hold                   443    248.5      248.5      +0.1                   pass
                  clock to output        320    690.6      690.1      -1.0                   pass
                  clock to output, min   320    425.0      425.9      -2.1                   pass
east scheduler    setup                  301    150.0      150.0      +0.3                   pass
                  hold                   301    251.6      251.6      -0.0                   pass
                  clock to output        370    805.8      806.0      -3.1                   pass
                  clock to output, min   370    460.2      460.3      -3.0                   pass
north APB         setup                  52     670.1      670.1      +0.1                   pass
                  hold                   52     -76.6      -76.6      +0.0                   pass
                  clock to output        38     654.8      654.5      -0.5                   pass
                  clock to output, min   38     466.6      466.8      -0.7                   pass
north fault       clock to output        5      683.8      684.3      -0.9                   pass
                  clock to output, min   5      568.9      569.5      -1.2                   pass
south test        setup                  16     230.7      230.7      +0.0                   pass
                  hold                   16     247.8      247.8      -0.0                   pass
                  clock to output        16     796.6      796.3      +0.6                   pass
                  clock to output, min   16     374.0      374.3      -0.7                   pass
================  =====================  =====  =========  =========  =====================  ======

The baseline was laid out with the functional constraints of 2b9da5a, which
still timed ``scan_en``. Written again from the same layout with the
constraints of 9e1a6b4, which hold ``scan_en`` and ``scan_mode`` low, the
models differ only in the setup of the test interface, now that of the scan
inputs alone (-87.3 ps at SS, -75.2 at TT, -69.9 at FF, each within 0.1 ps
of the layout), and the check gives the same result.

The model's delay arcs carry no derate, and its setup and hold arcs carry
the block's. Without derates on the model, every clock-to-output differed by
the 5% (about 20 ps) on a trial model of the clock-tree checkpoint, while
setup and hold agreed.

The check fails as it must when the fast corner's check is given the slow
model (``tests/cases/liberty_other_corner.tcl``): 3,065 port figures
differ, by up to 374 ps.

LEF
---

``make check-lef`` passes. The block is 363.096 x 183.87 um, every pin is on
its edge and layer, M1 to M7 are blocked over 100% of the outline, and the
supply pins are 32 VDD and 33 VSS straps on M9. It fails on an M5
obstruction taken out (``lef_obstruction_dropped.sed``) and on an AXI pin
moved to M6 (``lef_pin_layer.sed``).

Lockstep separation
-------------------

``make lockstep-separation`` on the final DEF::

    SEPARATION region u_check box (52.43, 46.17) to (86.78, 181.44) um, 15742 cells, density 0.59
    SEPARATION region u_main  box (98.82, 46.17) to (118.85, 181.44) um, 7617 cells, density 0.40
    SEPARATION gap 12.04 um, from x = 86.78 to 98.82 um
    SEPARATION clock  nets joining both copies      4, crossing the gap     21
    SEPARATION reset  nets joining both copies      8, crossing the gap     38
    SEPARATION scan   nets joining both copies     20, crossing the gap    143
    SEPARATION data   nets joining both copies   2335, crossing the gap   3498

Three leaf nets of the ``clk`` tree (``clknet_leaf_804_clk``, ``_886_`` and
``_965_``) drive registers of ``u_main`` and of ``u_check`` or
``u_compare``. It fails as it must with the regions 5 um apart
(``regions_close.tcl``).

Scan
----

``tools/scan_sim.sh`` on the final netlist shifted all 16 chains as
stitched: 2,688 flops in chains 0 to 13, 2,676 in chain 14 and 91 in chain
15, which alone is inverted, and six flops without scan.

Not checked
-----------

The power and drop of this layout were not run, because they need the
whole sign-off run.
