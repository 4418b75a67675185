source flow/common.tcl
source flow/checks.tcl

load_checkpoint 6_4_eco -tree -corners {slow fast}
set final $build/final
file mkdir $final

# FILL
filler_placement $tech_route_fillers
global_connect
check_placement -verbose
check_flow 1

# FINAL DATABASE
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells [list $tech_tap_cell {*}$tech_fillers] $final/final.v
puts "FILL final layout written"
