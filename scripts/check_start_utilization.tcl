# Holds the synthesized netlist and the fixed outline of the floorplan
# settings to the starting utilization. CHECK_NETLIST names the netlist;
# CHECK_EDIT may name a script that plants a fault.
source $::env(TECH_SETUP)
source flow/settings/floorplan.tcl
source flow/utilization.tcl

proc fail {message} {
    puts "FLOORPLAN FAIL: $message"
    exit 1
}

if {![info exists ::env(CHECK_NETLIST)]} { fail "CHECK_NETLIST names no netlist" }
if {![file isfile $::env(CHECK_NETLIST)]} { fail "no file $::env(CHECK_NETLIST)" }
read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
read_verilog $::env(CHECK_NETLIST)
link_design chambal_iecc
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} { fail "no cells in $::env(CHECK_NETLIST)" }
lassign [start_utilization $block] line problem
puts "FLOORPLAN $line"
if {$problem ne ""} { fail $problem }
puts "FLOORPLAN PASS: starting utilization"
