source flow/common.tcl
source flow/settings/eco.tcl
source $::env(LAYOUT_HOOKS)
source flow/regions.tcl

load_checkpoint 6_3_antenna -tree -corners {slow fast}
set report_folder $build/reports

# SCAN ENABLE DESIGN RULES
# The functional constraints hold the scan enable low, and the repairs leave
# held nets alone, while sign-off checks their slew like any other. The
# enable's tree is repaired once with the hold lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
adopt_region_buffers
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]

# REPAIR ON THE ROUTED DATABASE
# Setup and slew are repaired first with every cell that the layout may use,
# and hold then with the hold-fix cells alone. Under that bar the second
# rounds can only size gates for setup, and a slew limit on the reset tree
# was left broken by 24% when one set of rounds did both.
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $tech_rcx_rules 0
with_hold_cells repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $tech_rcx_rules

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
