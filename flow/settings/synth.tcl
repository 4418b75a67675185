# STAGE MARGINS
# Synthesis is judged by its own estimate of the layout.
set stage_margin(synth) {setup -40 hold -60}
