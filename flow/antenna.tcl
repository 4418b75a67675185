source flow/common.tcl
source flow/settings/detail_route.tcl

load_checkpoint 6_2_detail_route -tree -corners {slow fast}
set report_folder $build/reports

# ANTENNAS
# Bridges cure what they can without new cells, and the router then mends
# the wires that they touched.
set violations [check_antennas -report_file $report_folder/antenna_before.txt]
puts "ANTENNA $violations nets break the rules after routing"
if {$violations} {
    repair_antennas -jumper_only
    detailed_route -output_drc $report_folder/antenna_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set violations [check_antennas -report_file $report_folder/antenna_after.txt]
    puts "ANTENNA $violations nets break the rules after repair"
}
set markers [count_markers $report_folder/antenna_drc.rpt]

save_checkpoint 6_3_antenna
extract_for_timing
finish_stage antenna
if {$violations || $markers} { stage_fault "ANTENNA $violations violations and $markers router markers left" }
