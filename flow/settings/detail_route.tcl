# ROUTER
set route_iterations 64

# STAGE MARGINS
# Judged on extracted wires.
set stage_margin(detail_route) {setup -20 hold 0}
set stage_margin(antenna)      {setup -20 hold 0}
