# REPAIR
set hold_margin 10                   ;# ps at the fast corner, on top of the 8 ps uncertainty

# STAGE MARGINS
set stage_margin(hold) {setup 0 hold 0}
