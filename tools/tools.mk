# The tools behind each step. Everything else names only the step.

# synthesis: gatesyn SCRIPT TECH_SETUP FILE_LIST SDC OUT_DIR
SYNTHESIS := gatesyn tools/synth.tcl
# slack of the synthesis estimate, read from its log
SYNTHESIS_SLACK := tclsh tools/synth_slack.tcl
# layout stages: the router runs one Tcl script and exits
LAYOUT := laypnr -exit
# equivalence of a netlist against the RTL: tools/equivalence.sh FOLDER NETLIST FILE_LIST
EQUIVALENCE := bash tools/equivalence.sh
# pictures and the check scripts run in OpenROAD itself
OPENROAD := openroad -no_init -exit
