# REPAIR ON EXTRACTED WIRES
set eco_rounds 3
set eco_setup_margin 5               ;# ps
set eco_hold_margin 5                ;# ps
# With 1 the first round of each set gives setup slack above the margin and
# 1% of the period back for cell area. On run 29's layout (+7.4 ps before the
# setup rounds, +16.7 ps before the hold rounds) it changed no cell, so it is
# left off.
set eco_recover_area 0

# STAGE MARGINS
set stage_margin(eco)     {setup 0 hold 0}
set stage_margin(extract) {setup 0 hold 0}
