# SCAN
set scan_chains 16

# SCAN ENABLE TREE
set scan_enable_leaf 64              ;# sinks on a leaf buffer
set scan_enable_leaf_span 40.0       ;# um, half perimeter of a leaf's sinks
set scan_enable_trunk_span 100.0     ;# um, half perimeter from which a branch takes the trunk buffer
set scan_enable_repeater_distance 150.0   ;# um, longest unbuffered edge of the tree
set scan_enable_buffers {leaf BUFx4_ASAP7_75t_L branch BUFx8_ASAP7_75t_L trunk BUFx16f_ASAP7_75t_L}
set scan_enable_trunk_layers M5-M7

# PLACEMENT
set place_density 0.56               ;# near the average, so that no area packs its pins tighter
set place_seed 1
set merge_south_density {10.0 16.0 0.4}  ;# um west of and under the first merge memory, and the density there
# The timing-driven pass keeps none of the sizes and buffers of its own
# repair passes, which it makes at 30% and 18% of density overflow: on the
# netlist of 4ff563e they were 976 um2 (4.9% of the cells) that later repair
# did not take back, and the routed cells came out 272 um2 smaller without
# them. Placement repair sizes and buffers on the legal places.
set place_keep_resize 0              ;# overflow share under which the placer keeps its repairs

# STAGE MARGINS
# Without the placer's own repairs this stage times the netlist as placed,
# with only the design-rule buffers: 4ff563e stood at -490.8 ps here and
# +26.1 ps after placement repair.
set stage_margin(global_place) {setup -600 hold -60}
