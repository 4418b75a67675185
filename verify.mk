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
