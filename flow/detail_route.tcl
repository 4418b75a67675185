source flow/common.tcl
source flow/settings/detail_route.tcl

load_checkpoint 6_1_global_route -tree -corners {slow fast}
set report_folder $build/reports
file mkdir $report_folder

# ROUTES
detailed_route -output_drc $report_folder/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set markers [count_markers $report_folder/route_drc.rpt]
puts "ROUTE $markers markers left by the router"
check_placement -verbose

save_checkpoint 6_2_detail_route
extract_for_timing
report_checks -path_delay max -group_path_count 20 -format end > $report_folder/detail_route_setup_ends.txt
finish_stage detail_route
if {$markers} { stage_fault "ROUTE $markers markers left by the router" }
