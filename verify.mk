# VERIFICATION AND CONTINUOUS INTEGRATION
# The testbench, the protocol models and the CI sequence. Layout targets are
# in the Makefile, the tool commands in tools/tools.mk.

SIGNOFF_OUT := build/signoff

.PHONY: tool-check ci bench bench-sim model model-mutants signoff-ci signoff-early signoff

# bench runs of design.json, in the simulator as well as in sign-off's own run
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-sim:
	$(BENCH_SIM) build/bench_sim

model:
	$(MAKE) -C model

model-mutants:
	$(MAKE) -C model mutants

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci

signoff-early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place/4_place.def --out $(SIGNOFF_OUT)/early

ci: tool-check signoff-ci ci-flow equivalence signoff-early check-floorplan

tool-check:
	@$(TOOL_CHECK)

# FOUR-STATE CHECK
# A short run from unknown register contents: every control output must be
# known from a few cycles after each reset. The case removes the reset of one
# valid register in a copy of the RTL and must fail.
.PHONY: xcheck xcheck-case
xcheck:
	bash tools/xcheck.sh build/xcheck

xcheck-case:
	@$(EXPECT_FAILURE); expect_failure xcheck_valid_reset.patch '^XCHECK sch_req_valid unknown' \
	    bash tools/xcheck.sh build/xcheck_case tests/cases/xcheck_valid_reset.patch

# SCAN SHIFT
# Every chain of the netlist after global placement is traced and then
# shifted in simulation with the kit's cell models. The case ties one scan
# enable low and must fail.
.PHONY: scan-sim scan-sim-case
SCAN_NETLIST ?= $(BUILD)/3_global_place/netlist.v

scan-sim: $(GLOBAL_PLACE)
	bash tools/scan_sim.sh $(BUILD)/scan_sim $(SCAN_NETLIST)

scan-sim-case: $(GLOBAL_PLACE)
	@$(EXPECT_FAILURE); expect_failure scan_enable_cut.sed '^SCAN SIM FAIL: 1 of 16 chains' \
	    bash tools/scan_sim.sh $(BUILD)/scan_sim_case $(SCAN_NETLIST) tests/cases/scan_enable_cut.sed
