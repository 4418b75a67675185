# REPAIR
set repair_setup_margin 10           ;# ps kept for the routes to come

# STAGE MARGINS
set stage_margin(repair) {setup 0 hold -100}
