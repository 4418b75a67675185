source flow/common.tcl
source flow/settings/global_place.tcl
source flow/scan.tcl
source $::env(LAYOUT_HOOKS)
source flow/regions.tcl
source flow/checks.tcl

load_checkpoint 2_floorplan

# DENSITY UNDER THE FIRST MERGE MEMORY
# Nets from the tracker run east along the south edge of the first merge
# memory to reach the memories' channel. Global placement keeps the cells
# there sparse, so that those tracks stay free. The box is taken away before
# legalization, which refuses the fixed taps under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set merge_box ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    if {$merge_box eq "" || [$box xMin] < [$merge_box xMin]} { set merge_box $box }
}
lassign $merge_south_density west height density
set sparse [odb::dbBlockage_create $block [expr {[$merge_box xMin] - round($west * $dbu)}] \
                [expr {[$merge_box yMin] - round($height * $dbu)}] [$merge_box xMax] [$merge_box yMin]]
$sparse setMaxDensity [expr {100.0 * $density}]

# FIRST PLACEMENT AND CHAINS
global_placement -density $place_density -random_seed $place_seed
scan_stitch $scan_chains

# TIMING-DRIVEN PLACEMENT
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -incremental -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow $place_keep_resize

# DESIGN RULES
# The wide fan-outs are built again by location, and the scan enable gets its
# own tree, so that this stage's timing counts it as it will be. Placement
# builds the tree again on the legal places.
odb::dbBlockage_destroy $sparse
estimate_parasitics -placement
repair_design
scan_enable_tree
adopt_region_buffers
estimate_parasitics -placement

check_flow
save_checkpoint 3_global_place
write_verilog -remove_cells [list $tech_tap_cell {*}$tech_fillers] $build/3_global_place/netlist.v
finish_stage global_place
