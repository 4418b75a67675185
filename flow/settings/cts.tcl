# CLOCK TREE
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30                  ;# ps, the sign-off bound on port registers
set cts_cluster_size 24
set cts_cluster_diameter 40          ;# um
set cts_sram_buffer BUFx8_ASAP7_75t_L

# STAGE MARGINS
# Setup is repaired in the next stage, and hold at global route.
set stage_margin(cts) {setup -200 hold -100}
