source flow/common.tcl
source flow/settings/hold.tcl
source flow/settings/global_route.tcl
source flow/regions.tcl

# Hold is repaired with both corners loaded, so that no hold buffer costs the
# slow corner its setup.
load_checkpoint 5_2_repair -tree -corners {slow fast}

# ROUTES
# Hold is repaired on global routes. Placement's estimate of the clock wires
# is far from their routes, and most delay cells placed on that estimate were
# not needed once routed.
dict for {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_iterations $route_congestion_iterations -allow_congestion

# HOLD
estimate_parasitics -global_routing
global_route -start_incremental
with_hold_cells repair_timing -hold -hold_margin $hold_margin
adopt_region_buffers
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/hold_ends.txt
save_checkpoint 5_3_hold
finish_stage hold
