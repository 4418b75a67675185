# Runs the flow's exit checks on the global placement with a planted fault.
source flow/common.tcl
source flow/checks.tcl

# A planted fault must always fail, whatever the bring-up setting.
unset -nocomplain ::env(STAGE_MARGINS)

load_checkpoint 3_global_place
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }
check_flow
