# REPAIR
set hold_margin 5                    ;# ps at the fast corner, on top of the 8 ps uncertainty

# STAGE MARGINS
# Setup is measured on the global routes here, and repaired on them in the
# next stage.
set stage_margin(hold) {setup -80 hold 0}
