# Final timing of one mode at one corner, with only that corner loaded, as
# sign-off times it.
source flow/common.tcl

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set spef $::env(TIMING_SPEF)
set report_folder $build/reports

load_checkpoint final -tree -corners $corner
read_spef $spef

report_checks -path_delay max -group_path_count 10 -format end > $report_folder/final_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $report_folder/final_${mode}_${corner}_hold.txt
report_checks -path_delay max -fields {cap slew fanout} > $report_folder/final_${mode}_${corner}_setup_path.txt
puts [format "FINAL TIMING %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
