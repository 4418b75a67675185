# OUTLINE
# From release 1.1's netlist at 53% and two to one: 6,548 sites by 655 rows,
# a die of 357.91 x 181.17 um (64,843 um2). The repaired netlist (20,542 um2
# of cells, 2,790 um2 of scan growth, 9,890 um2 of macros) starts at 53.1% in
# it. Its own outline at 53.0%, 353.92 x 177.12 um, moved the south macros by
# a fraction of a site, and the router left 313 markers on M4 where the pins
# of one macro edge met the supply straps.
set core_width 353.592
set core_height 176.85
set floorplan_utilization 0.53       ;# starting, from the synthesized netlist and its scan twins
set floorplan_utilization_tolerance 0.01
set floorplan_core_margin 2.16       ;# core to die, eight rows, on the M4 track grid too

# MACROS
set macro_channel 5.0                ;# between the pin edges of a mirrored pair
# Pins at twice the density of the others. The merge memories' channel also
# holds the tracker's merge datapath: with 12 um that logic sat west of the
# pair and its nets crossed a merge memory twice on M6, 3 to 5 times their
# length in the global routes.
set macro_channel_wide {fakeregfile_128x64 10.0 fakeram7_64x256 36.0}
set macro_back_gap 0.54              ;# between the backs of neighbouring pairs
set macro_halo_x 3.0                 ;# wider than half a channel, so no row is left inside it
set macro_halo_y 1.89
set south_end_margin 18.0            ;# least free core west and east of the south row
set north_east_margin 20.0           ;# scheduler interface beside the merge memories
set north_pin_window 24.0            ;# APB and fault pins, between the north macros
set south_pin_window 10.0            ;# clock, reset and test pins, in the middle of the south row
set tap_distance 25.0
set floorplan_max_fanout 32          ;# first buffer trees, before placement

# LOCKSTEP REGIONS
set region_west_reserve 0.14         ;# share of the core width kept for the AXI interface
set region_members {u_check {u_check u_compare} u_main {u_main}}
set region_gap 12.0                  ;# free routing gap between u_check and u_main
set region_density 0.50
set region_min_width 20.0
set region_south_clearance 8.1       ;# um above the south macro row, where the banks' nets leave their channels

# POWER GRID
# Each SRAM draws about 3 mW at the sign-off corner, the small ones too, and
# their current enters the grid over a few um at the north and south edges.
# M6 twice as wide, M7 and M8 at a quarter of the first pitch, M9 at half of
# it and M5 straps of their own over the macros took the worst static drop
# from 76.8 mV on run 10 to 17.0 mV (2.4%) by the flow's grid analysis, on a
# trial layout that routed with +7.5 ps. Doubling the count of M6 straps instead cost 100 ps of
# routed slack, because M6 is the only horizontal layer over the macros.
set pdn_rail_width 0.018
set pdn_m5 {0.12 5.4 0.300}          ;# width pitch offset
set pdn_m6 {0.576 10.8 0.513}
set pdn_m7 {0.544 5.4 2.0}
set pdn_m8 {1.6 5.4 4.0}
set pdn_m9 {1.6 10.8 8.0}
set pdn_sram_m5 {0.216 1.08 0.27}

# STAGE MARGINS
# Clocks are ideal until the tree is built, so hold before it only guards
# against gross faults.
set stage_margin(floorplan) {setup -150 hold -60}
