# VERIFICATION AND CONTINUOUS INTEGRATION
# The testbench, the protocol models and the CI sequence. Layout targets are
# in the Makefile, the tool commands in tools/tools.mk.

SIGNOFF_OUT := build/signoff

.PHONY: tool-check ci ci-checks bench bench-sim model model-mutants signoff-ci signoff-early signoff

# bench runs of design.json, in the simulator as well as in sign-off's own run
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-sim:
	$(BENCH_SIM) build/bench_sim

model:
	$(MAKE) -C model

model-mutants:
	$(MAKE) -C model mutants

# CI
# The sign-off command's checks of the sources run beside the flow, and each
# check of a checkpoint starts once that checkpoint is saved. Every job's
# threads are pinned: the mutants take eight, the flow's sessions and the
# equivalence job six each, and the early run's six sessions one each once
# placement is done. That is about 15 threads and under 12 GB for most of the
# run.
# The output of each check is shown whole when it ends.
CI_JOBS ?= 5
SIGNOFF_CI_JOBS ?= 8
SIGNOFF_EARLY_JOBS ?= 6

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CI_JOBS) --out $(SIGNOFF_OUT)/ci

signoff-early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place/4_place.def -j $(SIGNOFF_EARLY_JOBS) --out $(SIGNOFF_OUT)/early

ci: tool-check
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going --output-sync=target ci-checks

ci-checks: signoff-ci ci-flow equivalence signoff-early check-floorplan bench-cases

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

# PLANTED RTL FAULTS
# Each fault is planted in a copy of the RTL, and the extra bench run that
# must catch it has to fail with its message.
.PHONY: bench-cases
bench-cases:
	@$(EXPECT_FAILURE); status=0; \
	expect_failure decode_log_line_lost.patch '^BENCH FAIL: .* of no region: LOG_ADDR 0x[0-9a-f]*, expected' \
	    $(BENCH_CASE) build/bench_cases/decode_log_line_lost tests/cases/decode_log_line_lost.patch log_fields \
	    || status=1; \
	expect_failure fill_first_beat_one.patch '^BENCH FAIL: .*: fill of line .* has sch_req_first 1, expected 0' \
	    $(BENCH_CASE) build/bench_cases/fill_first_beat_one tests/cases/fill_first_beat_one.patch request_first \
	    || status=1; \
	exit $$status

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

# RELEASE 1.1 CONTEXT CHECKS
# The twelve runs with the RTL's assertions and the context event counts,
# and the directed cases of the read contexts on the read path alone.
.PHONY: bench-assert read-context context-pressure
bench-assert:
	bash tests/bench_assert.sh build/bench_assert

read-context:
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module read_context_tb \
	    --Mdir build/read_context -o read_context models/ICGx1_ASAP7_75t_R.v rtl/clock_gate.sv \
	    rtl/read_path.sv tests/read_context_tb.sv > build/read_context.log 2>&1 || { tail -20 build/read_context.log; exit 1; }
	build/read_context/read_context | grep -v '^- ' | tee -a build/read_context.log | tail -1 | grep -q 'READ CONTEXT PASS'

# The random run with slower check-line fills and a less ready request link.
# Each run is SEED:EXTRA_FILL_CYCLES:READY_PERCENT. Seed 21 grants an
# old-line read in the capture cycle of another entry's late snapshot, which
# a lost capture fails, and seeds 25 and 28 hold an AXI read for a capture.
PRESSURE_RUNS ?= 21:80:55 25:80:40 28:150:75 1:80:55 2:80:55
context-pressure:
	python3 -c "import json; d = json.load(open('design.json')); \
	    models = ['models/ICGx1_ASAP7_75t_R.v', 'models/fakeram7_64x21.v', 'models/fakeram7_64x256.v', \
	              'models/fakeram7_64x28.v', 'models/fakeram_256x64.v', 'models/fakeregfile_128x64.v']; \
	    print('\n'.join(models + d['files'] + ['tests/context_events.sv'] + d['bench']['files'] \
	                    + ['tests/context_pressure_top.sv']))" > build/context_pressure.f
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    --Mdir build/context_pressure --top-module context_pressure_top -o bench -f build/context_pressure.f \
	    > build/context_pressure.log 2>&1 || { tail -20 build/context_pressure.log; exit 1; }
	@for run in $(PRESSURE_RUNS); do \
	    seed=$${run%%:*}; rest=$${run#*:}; latency=$${rest%%:*}; ready=$${rest#*:}; \
	    log=build/context_pressure_$$seed.log; \
	    build/context_pressure/bench +test=random +seed=$$seed +check_latency=$$latency +ready_percent=$$ready \
	        +period_ns=0.909 > $$log 2>&1; \
	    result=$$(grep -v '^- \|^EVENTS' $$log | tail -n 1); \
	    echo "$$run: $$result"; grep '^EVENTS sched' $$log | sed 's/^/    /'; \
	    [ "$$result" = "BENCH PASS" ] && ! grep -q 'Assertion failed' $$log || exit 1; \
	done

# READ RATE BESIDE PARTIAL WRITES
# AXI reads to distinct lines offered in every cycle beside partial lines
# offered every four cycles, at round trips of 120, 130 and 160 cycles. Two
# more runs offer partial lines a little below the tracker's rate, so that the
# write address is not always valid and the direction balance leaves reads
# alone. Each run is ROUND_TRIP:PARTIAL_GAP. The bench fails when the read rate
# leaves the range that the arbiter and the read contexts allow, or the
# partial lines fall behind. Release 1.0's RTL is measured with
# READ_PARTIAL_RTL set to its rtl folder and READ_PARTIAL_CONTEXTS=0, because
# its tracker holds no read context.
READ_PARTIAL_RUNS ?= 120:4 130:4 160:4 130:5 160:6
READ_PARTIAL_RTL ?= rtl
READ_PARTIAL_CONTEXTS ?= 32
READ_PARTIAL_OUT ?= build/read_beside_partial
.PHONY: read-beside-partial
read-beside-partial:
	mkdir -p $(READ_PARTIAL_OUT)
	python3 -c "import json; d = json.load(open('design.json')); \
	    models = ['models/ICGx1_ASAP7_75t_R.v', 'models/fakeram7_64x21.v', 'models/fakeram7_64x256.v', \
	              'models/fakeram7_64x28.v', 'models/fakeram_256x64.v', 'models/fakeregfile_128x64.v']; \
	    rtl = [f.replace('rtl/', '$(READ_PARTIAL_RTL)/', 1) for f in d['files']]; \
	    print('\n'.join(models + rtl + [f for f in d['bench']['files'] if not f.endswith('chambal_iecc_tb.sv')] + ['tests/read_beside_partial_tb.sv']))" \
	    > $(READ_PARTIAL_OUT)/files.f
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    -j 2 --Mdir $(READ_PARTIAL_OUT)/obj --top-module read_beside_partial_tb -o bench -f $(READ_PARTIAL_OUT)/files.f \
	    > $(READ_PARTIAL_OUT)/build.log 2>&1 || { tail -20 $(READ_PARTIAL_OUT)/build.log; exit 1; }
	@status=0; for run in $(READ_PARTIAL_RUNS); do \
	    trip=$${run%%:*}; gap=$${run#*:}; log=$(READ_PARTIAL_OUT)/run_$${trip}_$$gap.log; \
	    $(READ_PARTIAL_OUT)/obj/bench +round_trip=$$trip +partial_gap=$$gap \
	        +tracker_contexts=$(READ_PARTIAL_CONTEXTS) +period_ns=0.909 > $$log 2>&1; \
	    result=$$(grep '^READ BESIDE PARTIAL' $$log | tail -n 1); \
	    echo "$$run: $${result:-no result}"; \
	    grep '^FIGURE\|^bound\|^east\|^AXI\|BENCH FAIL\|Assertion failed' $$log | sed 's/^/    /'; \
	    [ "$$result" = "READ BESIDE PARTIAL PASS" ] && ! grep -q 'Assertion failed' $$log || status=1; \
	done; exit $$status
