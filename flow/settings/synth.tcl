# STAGE MARGINS
# Synthesis is judged by its own estimate of the layout.
# Small RTL edits move the estimate by up to 28 ps (-35 ps on release 1.1,
# -55 and -63 ps on its repairs), and placement gained 49 to 71 ps over it.
set stage_margin(synth) {setup -70 hold -60}
