# LAYOUT CHECKS AND CORRELATIONS
# Own checks on a finished run: the layer RC fit against extraction, the two
# correlations of the global-route estimate, the clocks at the port registers
# and the core utilization. They read BUILD and write to CHECK_OUT only, so
# they also serve on a run kept elsewhere (make BUILD=... FINAL_SPEF=...).
# They build nothing: a missing database or SPEF fails the check.

CHECK_OUT ?= build/checks
FINAL_SPEF ?= $(BUILD)/final/final.slow.spef
LAYER_RC ?=
UTILIZATION_DEF ?= $(BUILD)/final/final.def
export CHECK_OUT FINAL_SPEF LAYER_RC

.PHONY: ir-estimate fit-layer-rc correlation-rc correlation-wns check-port-clocks check-utilization \
        fit-layer-rc-case correlation-rc-case correlation-wns-case check-port-clocks-case check-utilization-case \
        layout-check-cases

fit-layer-rc:
	FIT_SPEF=$(FINAL_SPEF) python3 scripts/fit_layer_rc.py

correlation-rc:
	$(LAYOUT) scripts/correlation_rc.tcl

correlation-wns:
	WNS_PART=estimate $(LAYOUT) scripts/correlation_wns.tcl
	WNS_PART=extracted $(LAYOUT) scripts/correlation_wns.tcl

check-port-clocks:
	$(LAYOUT) scripts/check_port_clocks.tcl

check-utilization:
	CHECK_DEF=$(UTILIZATION_DEF) $(OPENROAD) scripts/check_utilization.tcl

# FAILURE CASES
# Each case plants a fault and must fail with its own message. The logs go to
# CHECK_OUT, because BUILD may be a run that is only read.
CHECK_EXPECT_FAILURE = expect_failure() { \
	    name=$$1 expected=$$2; shift 2; mkdir -p $(CHECK_OUT)/cases; \
	    if env "$$@" > $(CHECK_OUT)/cases/$$name.log 2>&1; then echo "$$name: the check passed a planted fault"; return 1; fi; \
	    if ! grep -q "$$expected" $(CHECK_OUT)/cases/$$name.log; then echo "$$name: failed without its message"; return 1; fi; \
	    echo "$$name: fails as it must"; grep "^[A-Z ]*FAIL" $(CHECK_OUT)/cases/$$name.log | tail -1 | sed 's/^/    /'; }

fit-layer-rc-case:
	@$(CHECK_EXPECT_FAILURE); expect_failure fit_nets_renamed.py '^FIT FAIL: only 0 nets' \
	    FIT_SPEF=$(FINAL_SPEF) FIT_EDIT=tests/cases/fit_nets_renamed.py FIT_OUT=$(CHECK_OUT)/cases/layer_rc.tcl \
	    python3 scripts/fit_layer_rc.py

# The estimate moves far above the band: under 10% of the nets stay within it.
correlation-rc-case:
	@$(CHECK_EXPECT_FAILURE); expect_failure rc_doubled_c.tcl '^CORRELATION RC FAIL: [0-9]\.[0-9]% of nets' \
	    CHECK_EDIT=tests/cases/rc_doubled_c.tcl CHECK_OUT=$(CHECK_OUT)/cases/rc $(LAYOUT) scripts/correlation_rc.tcl

# The estimate moves by two periods, so the difference has four digits.
correlation-wns-case:
	@$(CHECK_EXPECT_FAILURE); expect_failure wns_shifted.tcl '^CORRELATION WNS FAIL: WNS differs by +[0-9]\{4\}\.' \
	    CHECK_EDIT=tests/cases/wns_shifted.tcl CHECK_OUT=$(CHECK_OUT)/cases/wns \
	    sh -c 'WNS_PART=estimate $(LAYOUT) scripts/correlation_wns.tcl && WNS_PART=extracted $(LAYOUT) scripts/correlation_wns.tcl'

check-port-clocks-case:
	@$(CHECK_EXPECT_FAILURE); expect_failure port_budget_ideal.tcl \
	    '^PORT CLOCKS FAIL: axi_ input on clk: insertion .* where the constraints assume 0.0 ps' \
	    CHECK_EDIT=tests/cases/port_budget_ideal.tcl CHECK_OUT=$(CHECK_OUT)/cases/port_clocks \
	    $(LAYOUT) scripts/check_port_clocks.tcl

check-utilization-case:
	@$(CHECK_EXPECT_FAILURE); expect_failure core_halved.tcl '^UTILIZATION FAIL: [0-9.]*% over' \
	    CHECK_DEF=$(UTILIZATION_DEF) CHECK_EDIT=tests/cases/core_halved.tcl $(OPENROAD) scripts/check_utilization.tcl

layout-check-cases: fit-layer-rc-case correlation-rc-case correlation-wns-case check-port-clocks-case \
        check-utilization-case

# GRID ESTIMATE
# The flow's own static drop estimate on a database, used to size the grid.
IR_DATABASE ?= $(BUILD)/final/final.odb
ir-estimate:
	IR_DATABASE=$(IR_DATABASE) $(LAYOUT) scripts/estimate_ir.tcl

# HAND-OFF VIEW CHECKS
# The timing model of each corner against the flat timing of the layout, the
# LEF against the floorplan, and the separation of the lockstep pair. They
# read BUILD and VIEWS and write to CHECK_OUT only.
LIBERTY_CORNERS ?= slow typical fast
SEPARATION_DEF ?= $(BUILD)/final/final.def

.PHONY: check-liberty check-lef lockstep-separation check-liberty-case check-lef-case lockstep-separation-case \
        view-check-cases

check-liberty:
	@mkdir -p $(CHECK_OUT); status=0; \
	for corner in $(LIBERTY_CORNERS); do \
	    LIBERTY_CORNER=$$corner LIBERTY_PART=flat $(LAYOUT) scripts/check_liberty.tcl \
	        > $(CHECK_OUT)/liberty_$${corner}_flat.log 2>&1 \
	    && LIBERTY_CORNER=$$corner LIBERTY_PART=model $(LAYOUT) scripts/check_liberty.tcl \
	        > $(CHECK_OUT)/liberty_$${corner}_model.log 2>&1 || status=1; \
	    grep -h '^LIBERTY' $(CHECK_OUT)/liberty_$${corner}_flat.log $(CHECK_OUT)/liberty_$${corner}_model.log; \
	done; exit $$status

check-lef:
	$(OPENROAD) scripts/check_lef.tcl

lockstep-separation:
	CHECK_DEF=$(SEPARATION_DEF) $(OPENROAD) scripts/lockstep_separation.tcl

# The fast corner's check is handed the slow corner's model.
check-liberty-case:
	@$(CHECK_EXPECT_FAILURE); expect_failure liberty_other_corner.tcl '^LIBERTY FAIL: [0-9]* port figures differ' \
	    LIBERTY_CORNER=fast CHECK_EDIT=tests/cases/liberty_other_corner.tcl CHECK_OUT=$(CHECK_OUT)/cases/liberty \
	    sh -c 'LIBERTY_PART=flat $(LAYOUT) scripts/check_liberty.tcl && LIBERTY_PART=model $(LAYOUT) scripts/check_liberty.tcl'

check-lef-case:
	@$(CHECK_EXPECT_FAILURE); \
	expect_failure lef_obstruction_dropped.sed '^LEF M5 is blocked over only' \
	    CHECK_EDIT=tests/cases/lef_obstruction_dropped.sed CHECK_OUT=$(CHECK_OUT)/cases/lef $(OPENROAD) scripts/check_lef.tcl \
	&& expect_failure lef_pin_layer.sed '^LEF axi_awvalid is on M6, not M4' \
	    CHECK_EDIT=tests/cases/lef_pin_layer.sed CHECK_OUT=$(CHECK_OUT)/cases/lef $(OPENROAD) scripts/check_lef.tcl

lockstep-separation-case:
	@$(CHECK_EXPECT_FAILURE); expect_failure regions_close.tcl '^SEPARATION the gap is [0-9.]* um, under' \
	    CHECK_DEF=$(SEPARATION_DEF) CHECK_EDIT=tests/cases/regions_close.tcl CHECK_OUT=$(CHECK_OUT)/cases/separation \
	    $(OPENROAD) scripts/lockstep_separation.tcl \
	&& expect_failure copy_driven.tcl '^SEPARATION u_check.* drives u_main.* of the other copy through logic' \
	    CHECK_DEF=$(SEPARATION_DEF) CHECK_EDIT=tests/cases/copy_driven.tcl CHECK_OUT=$(CHECK_OUT)/cases/separation \
	    $(OPENROAD) scripts/lockstep_separation.tcl

view-check-cases: check-liberty-case check-lef-case lockstep-separation-case

# NETLIST READ
# The sign-off checks read the written netlist through Yosys, which refuses a
# cell and a net of one name. The flow's own tools accept such a netlist, so
# it is read here once after global placement. The case gives one wire's name
# to a new cell and must fail.
NETLIST_READ ?= $(BUILD)/3_global_place/netlist.v

.PHONY: netlist-read netlist-read-case
netlist-read:
	@mkdir -p $(CHECK_OUT)
	@test -f $(NETLIST_READ) || { echo "NETLIST FAIL: no $(NETLIST_READ)"; exit 1; }
	@cp $(NETLIST_READ) $(CHECK_OUT)/netlist_read.v
	@if [ -n "$(NETLIST_EDIT)" ]; then sed -i -f $(NETLIST_EDIT) $(CHECK_OUT)/netlist_read.v; fi
	@yosys -q -p "read_verilog $(CHECK_OUT)/netlist_read.v" > $(CHECK_OUT)/netlist_read.log 2>&1 \
	    || { grep -m1 ERROR $(CHECK_OUT)/netlist_read.log; echo "NETLIST FAIL: Yosys does not read $(NETLIST_READ)"; exit 1; }
	@echo "NETLIST PASS: Yosys reads $(NETLIST_READ)"

netlist-read-case:
	@$(CHECK_EXPECT_FAILURE); expect_failure name_clash.sed '^NETLIST FAIL' \
	    $(MAKE) --no-print-directory netlist-read NETLIST_EDIT=tests/cases/name_clash.sed CHECK_OUT=$(CHECK_OUT)/cases/netlist
