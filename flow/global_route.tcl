source flow/common.tcl
source flow/settings/global_route.tcl
source flow/regions.tcl

# Hold is repaired here, on the routes and after setup, with both corners
# loaded so that no hold buffer costs the slow corner its setup. Repaired
# earlier on placement's estimate of the clock wires, it placed delay cells
# that the routes did not need.
load_checkpoint 5_2_repair -tree -corners {slow fast}
set report_folder $build/reports
file mkdir $report_folder

# ROUTES
dict for {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $report_folder/congestion.rpt -congestion_iterations $route_congestion_iterations \
    -allow_congestion -verbose

# TIMING ON THE ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
with_hold_cells repair_timing -hold -hold_margin $route_hold_margin
adopt_region_buffers
detailed_placement
global_route -end_incremental

# OVERFLOW
# The congestion report lists every gcell edge that is over capacity after the
# last route, capacity counted after the held-back share. On this block a few
# hundred edges in the lockstep column and beside the first merge memory stay
# up to four tracks over that share. They are reported here and the detailed
# route decides: that stage fails on any marker that the router leaves.
set channel [open $report_folder/congestion.rpt]
set overflow [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "ROUTE overflow on $overflow gcell edges"

check_placement -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $report_folder/global_route_setup_ends.txt
report_checks -path_delay max -group_path_count 5 > $report_folder/global_route_setup_paths.txt
write_guides $report_folder/global_route.guide
save_checkpoint 6_1_global_route
finish_stage global_route
if {$overflow} { puts "ROUTE overflow on $overflow gcell edges over the held-back share, left to the detailed route" }
