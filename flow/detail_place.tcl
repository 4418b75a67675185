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

# INPUT PORT BUFFERS
# Every data input drives a single buffer placed on its pin, kept out of
# repair, so that each port sees one known load. The clocks have their trees,
# and the scan enable its own tree from the pin.
set port_buffer_cell BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
set port_buffers 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk apb_pclk scan_en}} continue
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} continue
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name input_port_buffer]
    set inst [$block findInst [get_full_name $buffer]]
    set box [$port getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setDoNotTouch 1
    incr port_buffers
}
puts "PORTS $port_buffers input buffers"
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
