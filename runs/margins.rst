Stage margins
=============

Every stage from synthesis to extraction checks its worst setup and hold slack
at exit against a margin in its settings file (``stage_margin`` in
``flow/settings``). A margin is the worst slack from which the stages after it
were seen to reach sign-off timing. We set it from the runs of the full RTL:
run 8 reached +13.7 ps on extracted routes, while runs 5 and 7 did not route
clean. Each margin lets run 8's figure pass with some room for the spread
between runs, and stops runs 5 and 7 at the first stage where their figures
part from run 8's.

Measured figures
----------------

WNS in ps at SS, from the stage reports. Runs 4 to 6 built the scan enable
tree only at placement, so their global placement figures carry repair's tree
and are left out.

=================  ========  ========  ========  ========  ========  ========
Stage              Run 4     Run 5     Run 6     Run 7     Run 8     Stand-in
=================  ========  ========  ========  ========  ========  ========
synthesis          -61       -96       -96       -96       -96       +38
floorplan          -106      -113      -113      -113      -113      +93
global placement                                 -206      -227      -104
placement          +21       -102      +22       -2        +17       +7
clock tree         -29       -148      -16       -141      -24       -137
repair             -46       +7        -93       -33       -35       -149
hold               -48       +3        -93       -34       -35       -251
global route       -152      -18       +11       -53       +4        -17
detailed route                                             +14       +16
ECO                                                        +14       +52
extraction                                                 +14       +52
=================  ========  ========  ========  ========  ========  ========

Observations that set the margins:

* Synthesis estimates of -61 and -96 ps met the period at placement in runs 4,
  6, 7 and 8, because placement repair rebuilt the deep cones. In run 5 it
  stopped early (RSZ-9960, the target taken to be out of reach), after the
  scan outputs had been left on weak buffers.
* Placement repair gained 203 and 244 ps over global placement.
* The clock tree cost 16 to 49 ps in the runs that went on to route. Runs 5
  and 7 lost 46 and 139 ps there.
* Repair and hold ended within 2 ps of each other in every run, and the repair
  at global route gained 39 and 104 ps in runs 8 and 6.
* The extracted routes were 10 ps better than global route in run 8 and 33 ps
  better in the stand-in. The ECO's round gained nothing in run 8 (36 ps in
  the stand-in), so the routed stages are not given credit for it.

Setup margins
-------------

=================  ========  ===============================================
Stage              Margin    Reason
=================  ========  ===============================================
extraction         0         sign-off
ECO                0         the last repair, on extracted routes
antenna            0         as detailed route
detailed route     0         the ECO gained nothing in run 8
global route       -10       extracted routes came 10 ps better in run 8
hold               -40       repair at global route gained 39 ps or more
repair             -40       as hold; runs 7 and 8 ended at -33 and -35 ps
clock tree         -100      passes the trees that cost up to 49 ps, and stops
                             runs 5 and 7 (-148 and -141 ps)
placement          -45       the aim for placed timing; stops run 5 (-102 ps)
global placement   -450      -45 less the 414 ps that placement repair gained
                             on the RTL of 2f61d5a (-420 to -5.5 ps), rounded;
                             -240 stopped that run
floorplan          -120      run 8's -113 ps, before any placement
synthesis          -100      estimates down to -96 ps met the period after
                             placement repair
=================  ========  ===============================================

The synthesis margin judges the synthesis estimate of the layout (note
FLOW-040 in the synthesis log), not its ideal-clock timing, because the netlist
has no buffers on its wide fan-outs before placement. These figures rest on
one netlist that closed and on a handful of runs. They should be set again once
the RTL stops changing.

Hold margins are unchanged. Hold is not repaired before the hold stage, whose
margin is 0 at the fast corner on top of 8 ps of uncertainty.

Bring-up
--------

A stage that misses its margin fails and keeps its database and reports, so
that it can be read, and the next call runs it again. ``STAGE_MARGINS=report``
lets a bring-up run carry on past a miss and only report it. Every figure above
came from such runs.

Margins in force and the closure run
------------------------------------

Later runs moved several margins in ``flow/settings`` away from the values
derived above. Those in force, against the figures of run 18 (the closure run
on the final RTL), which met every one of them:

=================  ==============  =============  ===========  ===========
Stage              Setup margin    Hold margin    Run 18 WNS   Run 18 hold
=================  ==============  =============  ===========  ===========
synthesis          -40             -60            -40.0        +1.1
floorplan          -150            -60            -109.0       +10.2
global placement   -450            -60            -180.3       -5.2
placement          -45             -60            +28.4        +25.4
clock tree         -150            -100           -83.5        -41.3
repair             0               -100           +32.5        -40.4
hold               0               0              +17.7        +10.0
global route       -20             0              -1.1         +5.7
detailed route     -20             0              +1.7         +6.1
antenna            -20             0              +1.7         +6.1
ECO                0               0              +6.8         +10.2
extraction         0               0              +6.8         +10.2
=================  ==============  =============  ===========  ===========

The synthesis margin met exactly, so a new netlist should derive it again.

Release 1.1
-----------

The margins in force are unchanged for release 1.1. Run 22, the closure run
on the release 1.1 RTL and outline, met every one of them (synthesis -35.0,
floorplan -87.3, global placement -215.2, placement +13.7, clock tree
-101.3, repair +17.0, hold +15.7, global route +5.3, detailed route +11.9,
ECO +11.8 ps of setup; hold +10.1 ps after the ECO). Two trial runs on the
way missed them: run 21 at hold (-1.4 ps) and global route (-33.5 ps) on
the release 1.0 RTL, and a trial with the HB delay cells in the global
route's own hold repair (-201 ps on the reset tree at global route). Both
closed at the detailed route, so neither moved a margin.

Repairs of release 1.1
----------------------

The repairs of the flush, the fill slots, the APB crossing and the error log
changed the synthesis estimate far more than the logic they add. The repaired
RTL estimated at -55 ps, and at -63 ps on other paths once the W head
register's select left the pop path, against -35 ps for release 1.1. Run 25
placed the -63 ps netlist at +7.8 ps, so placement gained 71 ps over the
estimate there and 49 ps on release 1.1 (run 22). The synthesis margin is
now -70 ps: with the smaller gain, such a netlist still reaches placement
within that stage's -45 ps. The other margins are unchanged.

Clock tree margin after the repairs
-----------------------------------

Three netlists of the repaired RTL left the clock tree stage below its
-150 ps margin on the addresses and enables of the check-data banks, and
each of them reached sign-off timing after it. The repair stage after the
tree gained 190 to 210 ps on them, against 16 to 49 ps of tree cost in the
runs that set the margin.

===========================================  ==========  ==========  ==========
Netlist                                      Clock tree  Repair      ECO
===========================================  ==========  ==========  ==========
run 28, repaired RTL                         -168.7      (report)    +24.4
check-cache mends without the reset copies   -193.3      +16.7       +15.9
run 30, with the reset copies                -158.5      +32.2       +32.7
===========================================  ==========  ==========  ==========

The clock tree margin is now -200 ps. The hold stage is gone: hold is
repaired at global route and in the ECO, each to 5 ps over the 8 ps
uncertainty. The other margins are unchanged.

Global placement margin without the placer's own repairs
--------------------------------------------------------

From commit 3b9d423 on, the timing-driven placement pass keeps none of the
sizes and buffers of its own repair passes, which had added 976 um2 on the
netlist of 4ff563e. This stage's timing then has only the design-rule
buffers, and placement repair gains far more after it:

===========================================  ===========  =========  =========
Netlist and flow                             Global       Placement  Gain
                                             placement
===========================================  ===========  =========  =========
4ff563e, placer's repairs kept (trial)       -121.0       +27.8      149
4ff563e, placer's repairs dropped (run 35)   -490.8       +26.1      517
===========================================  ===========  =========  =========

The global placement margin is now -600 ps: the placement margin of -45 ps
less the 517 ps gained, rounded down. The other margins are unchanged.
