source flow/common.tcl
source flow/settings/eco.tcl

load_checkpoint final -tree -corners {slow fast}
set final $build/final
set report_folder $build/reports

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same
# parasitics and differ by their cells alone.
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef $final/final.slow.spef
file copy -force $final/final.slow.spef $final/final.fast.spef
read_spef -corner slow $final/final.slow.spef
read_spef -corner fast $final/final.fast.spef

# TIMING
report_checks -path_delay max -group_path_count 20 -format end > $report_folder/final_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_folder/final_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} > $report_folder/final_setup_paths.txt
report_clock_skew > $report_folder/final_skew.txt
finish_stage extract
