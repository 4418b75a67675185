source flow/common.tcl
source flow/settings/repair.tcl
source flow/regions.tcl

load_checkpoint 5_1_cts -tree
estimate_parasitics -placement

# DESIGN RULES AND SETUP
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
adopt_region_buffers
detailed_placement

# Taking the new buffers into the regions moves some of them, so the paths
# through them are repaired once more where they stand.
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
adopt_region_buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/repair_setup_ends.txt
save_checkpoint 5_2_repair
finish_stage repair
