Stage margins
=============

Every stage from synthesis to extraction checks its worst setup and hold slack
at exit against a margin in its settings file (``stage_margin`` in
``flow/settings``). A margin is the worst slack from which the stages after it
were seen to reach sign-off. We derive it backwards from sign-off, which must
end at 0 ps: each stage's margin is the next stage's margin, less what the
steps between them gained, or plus what they lost. Where runs disagree we take
the less favourable figure, unless its cause was found and removed.

Measured changes
----------------

WNS in ps at SS, from the stage reports of the full RTL (runs 4 to 7) and of
the 20k-cell stand-in netlist that brought up the routed stages. Runs 4 to 6
built the scan enable tree only at placement, so their global placement
figures carry repair's tree and are left out.

=============================  ===========  ===========  ===========  ===========  ===========  ========
Step                           Run 4        Run 5        Run 6        Run 7        Stand-in     Taken
=============================  ===========  ===========  ===========  ===========  ===========  ========
synthesis estimate, placement  -61, +21     -96, -102    -96, +22     -96, -2      +38, +7      -6
floorplan, global placement                                           -113, -206   +93, -104    -92
global placement, placement                                           -206, -2     -104, +7     +203
placement, clock tree          +21, -29     -102, -148   +22, -16     -2, -141     +7, -137     -139
clock tree, repair             -29, -46     -148, +7     -16, -93     -141, -33    -137, -149   +107
repair, hold                   -46, -48     +7, +3       -93, -93     -33, -34     -149, -251   -4
hold, global route             -48, -152    +3, -18      -93, +11     -34, -53     -251, -17    -21
global route, detailed route                                                       -17, +16     -27
detailed route, ECO                                                                +16, +52     +36
=============================  ===========  ===========  ===========  ===========  ===========  ========

* Runs 4 and 6 lost time in repair on causes that were then removed or that
  global route mended: three scan outputs on weak buffers (run 4, now on
  repeaters of their own) and the synchronous reset net after legalization
  (run 6, mended by the repair at global route). Run 7's gain is taken.
* Run 4 lost 104 ps from hold to global route on the scan enable, whose pin
  then stood at the south-west corner. It has moved to the middle of the
  south edge, so run 5's loss is taken.
* The stand-in gained 33 ps from the global-route estimate to the extracted
  routes. The requirements allow the two to differ by 27 ps either way, so the
  unfavourable bound is taken.

Setup margins
-------------

=================  ========  ===============================================
Stage              Margin    Derivation
=================  ========  ===============================================
extraction         0         sign-off
ECO                0         the last repair, on extracted routes
detailed route     -20       0 less about half the ECO's measured 36 ps
antenna            -20       as detailed route
global route       -20       -20 + 27 would ask +7 ps, and the ECO's 36 ps
                             covers the difference
hold               0         -20 + 21 lost to global route
repair             0         0 + 4 lost to hold repair, rounded down
clock tree         -150      0 less run 7's 107 ps gained in repair would ask
                             -107; kept wider because the gain ranged from
                             -77 to +155 ps, so it checks gross faults only
placement          -45       the aim for placed timing; -150 + 139 lost to the
                             clock tree would ask -11
global placement   -240      -45 less the 203 ps that placement repair gained
floorplan          -150      -240 + 92 lost to the placement's wires
synthesis          -40       -45 + 6, the estimate having been that far
                             optimistic in run 5
=================  ========  ===============================================

The synthesis margin judges the synthesis estimate of the layout (note
FLOW-040 in the synthesis log), not its ideal-clock timing, because the netlist
has no buffers on its wide fan-outs before placement. Runs 4 and 6 met their
placement from estimates of -61 and -96 ps, because placement repair rebuilt
the deep cones, so the figure is strict until more runs show the spread.

The placement figure is the aim rather than the derived -11 ps, because the
clock tree's loss varied from 16 to 141 ps between runs and is not understood
yet.

Hold margins are unchanged. Hold is not repaired before the hold stage, whose
margin is 0 at the fast corner on top of 8 ps of uncertainty.

Bring-up
--------

A stage that misses its margin fails and keeps its database and reports, so
that it can be read, and the next call runs it again. ``STAGE_MARGINS=report``
lets a bring-up run carry on past a miss and only report it. Every figure above
came from such runs.
