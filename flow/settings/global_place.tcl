# SCAN
set scan_chains 16

# PLACEMENT
set place_density 0.62
set place_seed 1

# STAGE MARGINS
set stage_margin(global_place) {setup -350 hold -60}
