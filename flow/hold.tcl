source flow/common.tcl
source flow/settings/hold.tcl
source flow/regions.tcl

# Hold is repaired with both corners loaded, so that no hold buffer costs the
# slow corner its setup.
load_checkpoint 5_2_repair -tree -corners {slow fast}
estimate_parasitics -placement

# HOLD
with_hold_cells repair_timing -hold -hold_margin $hold_margin
adopt_region_buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/hold_ends.txt
save_checkpoint 5_3_hold
finish_stage hold
