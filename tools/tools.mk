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
# worst paths of the synthesis estimate, by RTL unit and signal
RTL_PATHS := tclsh tools/rtl_paths.tcl
# every bench run in the simulator: tools/bench_sim.sh OUT_DIR
BENCH_SIM := bash tools/bench_sim.sh
# one extra bench run in the simulator on a patched copy of the RTL: tools/bench_case.sh OUT_DIR PATCH RUN
BENCH_CASE := bash tools/bench_case.sh

# fails when one of the tools above is missing
TOOL_CHECK := for tool in gatesyn laypnr poppy eqcheck; do \
	command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
# procedures that the layout scripts call for the router's own commands
export LAYOUT_HOOKS := tools/layout_hooks.tcl
