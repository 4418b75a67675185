# CLOCK TREE
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30                  ;# ps, the sign-off bound on port registers
set cts_cluster_size 24
set cts_cluster_diameter 40          ;# um
# Leaves aim at 50 ps of slew instead of the libraries' 37.5 ps. On run 33's
# placement the clock gates' subtrees had split into many leaves of under ten
# registers; the slower aim took 81 um2 of clock buffers and 45 um2 of hold
# cells off (repair then sized about as much more logic), and the routed
# setup slack rose from +5.8 to +25.6 ps.
set cts_leaf_slew_scale 1.3333
set cts_sram_buffer BUFx8_ASAP7_75t_L

# SCAN ENABLE TREE, BUILT AGAIN AFTER THE CLOCK TREE
# Its branches and repeaters drive three loads on average, and the enable is
# held still in func and has over 2 ns to spare in shift, so they take the
# leaf buffer (this file is read after the placement settings).
dict set scan_enable_buffers branch BUFx4_ASAP7_75t_L

# STAGE MARGINS
# Setup is repaired in the next stage, and hold at global route.
set stage_margin(cts) {setup -200 hold -100}
