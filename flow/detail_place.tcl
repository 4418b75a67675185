source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/place.tcl
source flow/scan.tcl
source $::env(LAYOUT_HOOKS)
source flow/regions.tcl
source flow/checks.tcl

load_checkpoint 3_global_place
estimate_parasitics -placement

# LEGALIZATION
detailed_placement

# SCAN ENABLE TREE AND OUTPUTS
# Built on the legal places, in place of what repair made of these nets.
scan_enable_tree
scan_out_repeaters
detailed_placement

# TIMING
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
adopt_region_buffers
detailed_placement
check_placement -verbose
check_flow 1

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/place_setup_ends.txt
report_checks -path_delay max -group_path_count 5 > $build/reports/place_setup_paths.txt
save_checkpoint 4_place
finish_stage place
