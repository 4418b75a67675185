source flow/common.tcl
source flow/settings/eco.tcl
source $::env(LAYOUT_HOOKS)

load_checkpoint 6_3_antenna -tree -corners {slow fast}
set report_folder $build/reports

# REPAIR ON THE ROUTED DATABASE
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $tech_rcx_rules

# The router's checker runs once more, because the last extraction dropped
# its patches, and the routes are mended where needed.
detailed_route -output_drc $report_folder/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [count_markers $report_folder/eco_drc.rpt]
puts "ROUTE $markers markers after the ECO"

save_checkpoint 6_4_eco
extract_for_timing
report_checks -path_delay max -group_path_count 20 -format end > $report_folder/eco_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_folder/eco_hold_ends.txt
finish_stage eco
if {$markers} { stage_fault "ROUTE $markers markers after the ECO" }
