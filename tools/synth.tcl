# Synthesis of chambal_iecc with gatesyn.
# Usage: gatesyn tools/synth.tcl TECH_SETUP FILE_LIST SDC OUT_DIR

lassign $argv tech_setup file_list sdc out
source $tech_setup
file mkdir $out

set_thread_count 6

# LIBRARIES
# Standard cells first, so that their unit (ps) sets the time unit.
foreach lib $tech_libs_SS { read_liberty $lib }
foreach lib $tech_macro_libs { read_liberty $lib }
set_dont_use $tech_dont_use
read_lef -tech $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef -library $lef }

# SOURCES
set sources {}
set includes {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes {*}[split [string trimright $folder +] +]
    } elseif {[file exists $line]} {
        lappend sources $line
    } else {
        lappend sources [file join [file dirname $file_list] $line]
    }
}
close $list_channel
set include_words {}
foreach folder $includes { lappend include_words -include $folder }
read_rtl -top chambal_iecc {*}$include_words {*}$sources

# DESIGN RULES
# Registers keep their polarity and their names, and equal registers are not
# joined: the checker copy computes what the main copy computes two cycles
# earlier, and the two must stay apart.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -ports lockstep_core lockstep_compare

read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -group_path_count 40 > $out/paths.rpt
report_wns -max > $out/wns.rpt
write_netlist -flat -paths $out/synth.v
