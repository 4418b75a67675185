# STAGE MARGINS
set stage_margin(place) {setup -45 hold -60}
