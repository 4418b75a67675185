# CAPACITY
# Share of each layer's tracks held back from global routing, so that the
# detailed router finds room for its vias and pin access. The kit's own flow
# holds back a quarter on every layer. M5 to M7 are held back less, because
# the pins of the north macros escape over them.
set route_adjustment {M2 0.25 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# The overflow left in the lockstep column was still falling after the default
# 50 rounds of rerouting.
set route_congestion_iterations 150

# REPAIR
set route_setup_margin 5             ;# ps
set route_hold_margin 5              ;# ps at the fast corner, on top of the 8 ps uncertainty

# STAGE MARGINS
set stage_margin(global_route) {setup -20 hold 0}
