run,record,stage reached,WNS ps,TNS ps,hold ps,overflow edges,DRC markers,cell area um2,cells,registers,note
1,synthesis_equivalence.rst,synthesis,-369,-3440785,,,,33749.6,165682,39837,estimate of the layout; TNS by ideal timing; equivalence exit 0
2,synthesis_size.rst,synthesis,-114,,,,,33819.0,163950,39915,"estimate of the layout; over the 90,000-cell bar for placement"
3,run3_first_layout.rst,global route,-49.3,-520.9,6.8,1011,,28555,134392,41080,"first layout of the full RTL; taps removed from the gap; scan enable tree of our own; 9,746 SE ends failing after the clock tree; cell area with taps and without macros, from utilization"
4,run4_regions_and_trunk.rst,global route,-151.9,-53429.1,8.4,825,,28753,134392,41080,"u_compare in the u_check region; merge channel 12 um; scan enable trunk on M5-M7; placement +20.6 ps; scan enable fails again on the routes; cell area with taps and without macros, from utilization"
5,run5_pin_window.rst,global route,-18.3,-63.5,8.1,1522,,28928,135393,41104,"clock and test pins in the middle of the south row; repair +6.8 ps; overflow in the lockstep column; cell area with taps and without macros, from utilization"
6,run6_spread.rst,global route,11.0,0.0,6.1,172,,29059,135393,41104,"placement density 0.56; M2 held back 25%; scan output repeaters; 73 edges with M4 held back 20%, all with free tracks; cell area with taps and without macros, from utilization"
7,run7_region_density.rst,global route,-53.1,-740.2,5.0,228,,29455,135393,41104,"regions at density 0.48; scan enable tree also at global placement; M4 held back 20%; overflow moved to the west bank pairs; cell area with taps and without macros, from utilization"
8,run8_to_gds.rst,GDS and views,13.7,0.0,6.3,77,0,29522,135393,41104,"regions at density 0.55 again; extracted SS setup and FF hold; 77 edges over the held-back share only, router left no marker; cell area with taps and without macros, from utilization"
9,run9_committed_rtl.rst,GDS and sign-off run,14.1,0.0,8.2,79,0,,127845,40402,"committed RTL 2f61d5a with the flow of 4e4f02d, from a clean checkout; ECO-stage figures; first whole sign-off run"
10,run10_whole_signoff.rst,GDS and whole sign-off run,-2.1,-14.9,7.0,221,0,,127845,40402,"clean checkout of 3d72623; ECO-stage figures by the flow's timer; sign-off: 16 checks pass, slack -11.9 ps (scan_en into the APB domain), IR 10.97%, 374 unbuffered inputs, audit session timed out"
11,run12_grid_and_ports.rst,GDS and views,6.8,0.0,6.9,362,0,,127598,40405,"RTL with the log clear request (9016a4b), fitted layer RC, scan enable bound into the APB domain; global route -83.0 ps against -2.0 ps routed"
12,run12_grid_and_ports.rst,GDS and whole sign-off run,8.1,0.0,7.1,453,0,,127598,40405,"clean checkout of 3ad2469: input port buffers, power grid for the SRAMs, global-route repair without the scan enable, ungated port reference"
13,run13_closure_trials.rst,GDS and views,8.1,0.0,7.1,453,0,,127598,40405,"rebuild of 2b9da5a (run 12's design); global route -77.6 ps"
14,run13_closure_trials.rst,global route,-36.2,-673.5,8.3,124,,,127598,40405,"run 13 with a 36 um channel between the merge memories"
15,run13_closure_trials.rst,ECO and extraction,-7.3,-15.2,6.5,515,0,,127538,40407,"arbiter by turns (6e097bb); global route -91.1 ps against -12.7 ps routed; with M2 to M4 held back less: global route -74.0 ps, detailed route -117.0 ps"
16,run13_closure_trials.rst,global route,-35.1,-583.2,8.5,62,,,126845,40407,"bank-port decision from registers (c674777); SE pins worst"
17,run13_closure_trials.rst,ECO and extraction,6.3,0.0,5.9,298,0,,128345,40518,"check-line prefetch (9dfd800); global route -48.8 ps on SE pins, -13.6 ps on other endpoints; detailed route -21.7 ps"
18,run18_final.rst,GDS and whole sign-off run (ended at 2 h 11 min),6.8,0.0,10.2,379,0,,128325,40552,"clean checkout of 9e1a6b4 (sign-off at 9d1d0ef): final RTL, scan enable held low in func; global route -1.1 ps, detailed route +1.7 ps; sign-off: slack met in every mode and corner, electrical fails on the enable tree's slew, audit, routing and IR not reported"
19,run18_final.rst,ECO and views,6.4,0.0,10.2,379,0,,128325,40552,"run 18 with the enable tree repaired in the ECO stage (86d5198); sign-off electrical passes, setup +9.2 ps, hold +9.6 ps"
20,run20_release.rst,GDS and whole sign-off run (release),6.4,0.0,10.2,379,0,28174,128325,40552,"clean checkout of aa5126a, make signoff: SIGNOFF PASS (28 passed) in 3 h 29 min; own checks miss correlation-rc (54.6%) and check-liberty (SS, 7.6 ps on one port)"
21,run21_area_flow.rst,final layout (STAGE_MARGINS=report),7.0,0.0,6.2,85,0,26888,128325,40552,"release 1.0 RTL with the 1.1 flow changes (scan enable leaves, chains by clock leaf, own inputs for each lockstep copy, adders off port paths); hold and global route missed their margins (-1.4, -33.5 ps); sign-off slack and electrical: setup +17.2 ps, hold +4.9 ps"
22,run22_release11_closure.rst,final layout,11.8,0.0,10.1,287,0,25775,124414,38249,"release 1.1 RTL (snapshots in read contexts) on the re-derived outline (die 64,843 um2), HB cells for hold; every stage margin met; check-liberty passes at SS, TT and FF; correlation-rc 59.9%"
23,run23_release11.rst,GDS and whole sign-off run (release),11.8,0.0,10.1,287,0,25775,124414,38249,"clean checkout of b8c99eb, make signoff: SIGNOFF PASS (28 passed) in 4 h 13 min, stage figures of run 22; own checks miss correlation-rc (59.9%) and, until its chain tracer followed HB delay cells (0147edb), check_floorplan"
24,run24_hold_cells.rst,ECO (trial on release 1.1's netlist),9.8,0.0,7.1,299,0,25735,124414,38249,"hold repair with the RVT hold-fix cells alone; ECO under the bar ended at -66.5 ps (reset-tree slew 24% over), split into setup then hold rounds +9.8 ps; area by the standard cells without taps"
25,run25_repaired_outline.rst,detailed route (failed),2.3,0.0,7.9,244,313,,,,"repaired RTL on its own outline at 53.0% (353.92 x 177.12 um); synthesis estimate -63 ps, placement +7.8 ps; 313 router markers on M4 at one south macro's pin edge; figures of the global route"
26,run26_repaired.rst,ECO (STAGE_MARGINS=report),8.8,0.0,8.4,175,0,26128,,,"repaired RTL in release 1.1's outline (53.1%); clock tree, repair and hold missed their margins (-197.5, -158.2, -158.2 ps on W buffer clock-gate enables and the core reset's fan-out); area about 230 um2 over the 1.1 goal"
27,run27_event_register.rst,ECO (STAGE_MARGINS=report),8.9,0.0,9.4,133,0,25905,124728,38304,"W-channel error events registered before the log; only the clock tree missed its margin (-168.7 ps, two W buffer clock-gate enables); the final stage's port check failed on three hold delay cells at input ports"
28,run28_repairs.rst,GDS and the whole sign-off run (stopped before its end),24.4,0.0,7.7,228,0,25915,124728,38304,"commit fa8c58d, repaired RTL in release 1.1's outline; clock tree missed its margin (-168.7 ps) and the stages ran with STAGE_MARGINS=report; the sign-off run was stopped after 20 checks passed and none failed; goals run alone fails on cell_area_um2 25,915 > 25,900; sign-off slack +33.9 ps setup, +5.0 ps hold (est.)"
29,run29_repairs.rst,GDS and the whole sign-off run,16.7,0.0,7.8,252,0,26413,124731,38304,"commit dbb218b, queue entries written on arrival (clock tree meets its margin); repair stage missed (-61.3 ps, core reset fan-out into the check cache) and the stages ran with STAGE_MARGINS=report; ECO takes delay cells off input ports; SIGNOFF FAIL: electrical (two W buffer clock-gate SE pins 0.3239 and 0.3205 ns over 0.32), goals open (cell area 26,413); sign-off slack +24.0 ps setup, +7.5 ps hold (est.); own checks all pass but correlation-rc"
30,run30_cache_mends.rst,GDS and the whole sign-off run,36.4,0.0,7.6,166,0,25921,125812,38320,"commit 0234599, check-cache mends of the flush's end and the refetch, a core reset copy per unit, enable tree built again after the clock tree, hold repaired only at global route, clock tree margin -200 ps; every stage met its margin; SIGNOFF FAIL with 27 passed: goals on cell area 25,921 (listed) and the cold streams 27.477/27.576 (one cycle of reset release, listed after the run); sign-off slack +45.8 ps setup, +4.7 ps hold (est.); own checks all pass but correlation-rc"
31,run31_repairs_signoff.rst,GDS and the whole sign-off run,32.3,0.0,5.2,159,0,25886,125812,38320,"commit 6ad9fb1, run 30's RTL and placement with the scan enable's branches and repeaters on BUFx4 after the clock tree; every stage met its margin; SIGNOFF OPEN with 27 passed: goals open only on the cold streams 27.477/27.576 (the scheduler interface's pacing tick meets the stream one cycle later since the units leave reset one cycle later, listed); cell area 25,886 meets 25,900; sign-off slack +39.3 ps setup, +4.2 ps hold (est.); own checks all pass but correlation-rc (57.9%)"
32,run32_reset_copies_first.rst,GDS and views; sign-off stopped after 8 checks,11.1,0.0,7.2,271,0,25760,125638,38321,"commit 8c22403, reset copies cleared by core_rst_n and a clear acknowledge cleared by the safety unit's copy; every stage met its margin; stopped because the compiled extra bench of coverage and mutants did not build, and random-start power-ups hung in simulation (copies cleared by a reset that starts low)"
33,run33_reset_copies_area.rst,GDS and views,5.8,0.0,6.4,253,0,25915,125804,38320,"commits 7ceb9cc and a49c0b5, reset copies cleared by rst_n, clear acknowledge taken with the core out of reset; every stage met its margin; cell area 25,915 over the 25,900 goal, three attempts (ECO area recovery 25,914.8, repair-stage recovery no change, clock-tree leaves at 50 ps of slew 25,910.5 and +25.6 ps, kept)"
34,run34_reset_copies_signoff.rst,GDS and the whole sign-off run,25.6,0.0,5.8,242,0,25911,125804,38320,"commit 755fa1f, reset copies cleared by rst_n and the clear taken with the core out of reset, clock-tree leaves at 50 ps of slew; every stage met its margin; SIGNOFF OPEN with 27 passed: goals open on the cold streams 27.477/27.576 and cell area 25,910.5, each listed after three attempts; sign-off slack +31.0 ps setup, +3.9 ps hold (est.); own checks all pass but correlation-rc (57.5%) and check-liberty (5.1 ps at SS on axi_rready)"
35,run35_turn_and_placement_signoff.rst,GDS and the whole sign-off run,8.8,0.0,7.3,427,0,25685,125574,38320,"commit a43eeab, the arbiter's turn out of reset on the write side and timing-driven placement keeping none of its own repairs; every stage met its margin; SIGNOFF PASS with 28 passed, every goal met (cell area 25,685.5, cold streams 27.478/27.577); sign-off slack +27.2 ps setup, +6.5 ps hold (est.); own checks all pass but correlation-rc (56.4%), check-liberty (up to 6.1 ps at SS on three handshake inputs) and lockstep-separation (one u_check inverter on a scan link into u_main)"
