source flow/common.tcl
source flow/settings/global_place.tcl
source flow/scan.tcl
source $::env(LAYOUT_HOOKS)
source flow/regions.tcl
source flow/checks.tcl

load_checkpoint 2_floorplan

# FIRST PLACEMENT AND CHAINS
global_placement -density $place_density -random_seed $place_seed
scan_stitch $scan_chains

# TIMING-DRIVEN PLACEMENT
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -incremental -density $place_density -random_seed $place_seed

# DESIGN RULES
# The wide fan-outs are built again by location, and the scan enable gets its
# own tree, so that this stage's timing counts it as it will be. Placement
# builds the tree again on the legal places.
estimate_parasitics -placement
repair_design
scan_enable_tree
adopt_region_buffers
estimate_parasitics -placement

check_flow
save_checkpoint 3_global_place
write_verilog -remove_cells [list $tech_tap_cell {*}$tech_fillers] $build/3_global_place/netlist.v
finish_stage global_place
