Run 10: the whole sign-off run on a clean checkout
==================================================

A clean checkout of 3d72623 (RTL of 2f61d5a) went through every stage to GDS
and the hand-off views with ``STAGE_MARGINS=report``, and then through the
whole sign-off command at four checks at a time (``make signoff``). The flow
took 16 minutes on six threads and the sign-off run about three hours.

Stages
------

=================  ========  ========  =======  ====================================
Stage              WNS ps    TNS ps    hold ps  note
=================  ========  ========  =======  ====================================
synthesis          +25.0               +0.6     estimate of the layout
floorplan          +17.9     0         +9.2     53.8% utilization
global placement   -252.2    -25,771   -7.4
placement          +7.9      0         -7.0
clock tree         -114.2    -6,500    -65.1
repair             -36.5     -2,540    -67.4
hold               -36.0     -2,499    +10.0
global route       -46.5     -3,905    +8.7     221 edges over the held-back share
detailed route     -2.7      -56.0     +4.5     no router marker
ECO                -2.1      -14.9     +7.0     60.1% utilization
=================  ========  ========  =======  ====================================

Every endpoint under -1 ps after the ECO stage was scan_en into the SE pins
of the APB domain's flops, through the one-period bound of the crossings.

Sign-off
--------

Passed: design, size, bench, structure, coverage, equiv, crossings (5 of 5),
placement, grid, rtl, gatesim (every bench run on the final netlist), lvs,
power, parasitics, corners, drc, mutants, macros. Failed or not judged:

======================  ============================================================
Check                   Report
======================  ============================================================
slack setup/func/SS     -11.9 ps, scan_en to u_safety.apb_prdatapar[2] (SE); 81
                        endpoints, all scan_en into the APB domain; every other func
                        path at SS had at least +3.4 ps; hold +26 ps (SS), +10 ps (FF)
electrical              port_buffers: 374 input ports met logic with no buffer
ir                      VDD 10.97% (76.8 mV) at u_tracker.g_byte_enable[1], VSS 10.17%
sdc, exceptions,        the func audit session at SS had not finished after 60
constrained, clocks     minutes
======================  ============================================================

Diagnosis and fixes
-------------------

* The scan enable reached the APB domain under the one-period bound of the
  clk to apb_pclk crossings, whose arrival keeps the port's reference latency.
  It is held low in this mode, and now gets 3 ns into the APB domain, as
  scan_in[15] does (cc28f01).
* Input ports drove logic directly. Placement now buffers every data input
  at its pin and the flow checks it (fd78535).
* The SRAMs draw about 3.1 mW each in the sign-off power run (6.1 mW for a
  register file), and the small ones at the north and south edges were fed
  through one or two thin M5 straps and an M7 strap 21.6 um away. The grid
  analysis of the flow (``make ir-estimate``), given those powers and the rest
  spread over the cells, read 76.7 mV on this layout against sign-off's 76.8
  mV, and served to size the new grid (see run 12).
* The reference pin of the port budgets, the register nearest the mean clock
  arrival, sat behind a clock gate whose test enable is the scan_en input.
  A timing report from such an input doesn't end. The constraints now take
  the ungated register nearest the mean (5632f06).

The run also showed that global route's setup repair was taken back in every
run so far (RSZ-9930), because its worst endpoints were scan_en paths behind
the fixed enable tree. That repair now leaves them out (c24d94e).
