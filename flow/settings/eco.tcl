# REPAIR ON EXTRACTED WIRES
set eco_rounds 3
set eco_setup_margin 5               ;# ps
set eco_hold_margin 5                ;# ps

# STAGE MARGINS
set stage_margin(eco)     {setup 0 hold 0}
set stage_margin(extract) {setup 0 hold 0}
