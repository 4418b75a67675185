source flow/common.tcl
source flow/settings/eco.tcl
source $::env(LAYOUT_HOOKS)
source flow/regions.tcl

load_checkpoint 6_3_antenna -tree -corners {slow fast}
set report_folder $build/reports

# Delay cells that a data input drives directly, by name.
proc input_port_delay_cells {} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getName] in {clk apb_pclk}} continue
        foreach load [[$port getNet] getITerms] {
            set inst [$load getInst]
            if {[string match HB* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
        }
    }
    return $names
}

# SCAN ENABLE DESIGN RULES
# The functional constraints hold the scan enable low, and the repairs leave
# held nets alone, while sign-off checks their slew like any other. The
# enable's tree is repaired once with the hold lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# DELAY CELLS ON INPUT PORTS
# Setup repair before the routes also pads hold where its own changes broke
# it, and holds no port net while it does so. A delay cell that it left
# between a data input and the port's buffer is taken out here; the hold
# rounds below, which hold the port nets, pad behind the port buffer instead.
# The repair refuses to remove a buffer at a port, so each is taken out in
# the database: its loads move to the port net, whose wires are routed again.
set port_delay_cells [input_port_delay_cells]
set block [ord::get_db_block]
foreach name $port_delay_cells {
    set inst [$block findInst $name]
    set port_net [[$inst findITerm A] getNet]
    set cell_net [[$inst findITerm Y] getNet]
    foreach load [$cell_net getITerms] {
        if {[$load getInst] eq $inst} continue
        set kept [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $port_net
        [$load getInst] setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $cell_net
    if {[$port_net getWire] ne "NULL"} { odb::dbWire_destroy [$port_net getWire] }
}
puts "ECO took [llength $port_delay_cells] delay cells off input port nets"

adopt_region_buffers
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
set port_delay_cells [input_port_delay_cells]
if {[llength $port_delay_cells]} { error "delay cells still on input port nets: $port_delay_cells" }

# REPAIR ON THE ROUTED DATABASE
# Setup and slew are repaired first with every cell that the layout may use,
# and hold then with the hold-fix cells alone. Under that bar the second
# rounds can only size gates for setup, and a slew limit on the reset tree
# was left broken by 24% when one set of rounds did both.
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $tech_rcx_rules 0 $eco_recover_area
with_hold_cells repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $tech_rcx_rules 1 $eco_recover_area

# The router's checker runs once more, because the last extraction dropped
# its patches, and the routes are mended where needed.
detailed_route -output_drc $report_folder/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [count_markers $report_folder/eco_drc.rpt]
puts "ROUTE $markers markers after the ECO"

save_checkpoint 6_4_eco
extract_for_timing
report_checks -path_delay max -group_path_count 20 -format end > $report_folder/eco_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_folder/eco_hold_ends.txt

# SCAN ENABLE SLEW
# Both modes hold the scan enable, and sign-off checks its slew all the same.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators > $report_folder/eco_scan_enable_slew.txt
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts "ECO $slew_misses slew misses with the scan enable free"
finish_stage eco
if {$markers} { stage_fault "ROUTE $markers markers after the ECO" }
if {$slew_misses} { stage_fault "$slew_misses pins over their slew limit with the scan enable free" }
