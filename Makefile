include tools/tools.mk
include checks.mk

BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
RTL_LIST ?= rtl/files.f
KIT ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG ?= signoff/chambal_iecc.toml
# Four checks at a time keep a whole run under 24 GB at this size. A whole
# run records its main figures in runs/signoff.csv, to be committed with it.
SIGNOFF_JOBS ?= 4
SIGNOFF_RECORD ?= --record

export BUILD KIT
export TECH_SETUP := $(BUILD)/tech/tech.tcl
export SDC ?= flow/constraints/func.sdc

RTL_WORDS := $(shell sed -e 's://.*$$::' -e '/^\s*+/d' $(RTL_LIST) 2>/dev/null)
RTL_FILES := $(foreach file,$(RTL_WORDS),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))

TECH := $(TECH_SETUP)
SYNTH := $(BUILD)/1_synth/synth.v
FLOORPLAN := $(BUILD)/2_floorplan/2_floorplan.odb
GLOBAL_PLACE := $(BUILD)/3_global_place/3_global_place.odb
PLACE := $(BUILD)/4_place/4_place.odb
CTS := $(BUILD)/5_1_cts/5_1_cts.odb
REPAIR := $(BUILD)/5_2_repair/5_2_repair.odb
GLOBAL_ROUTE := $(BUILD)/6_1_global_route/6_1_global_route.odb
DETAIL_ROUTE := $(BUILD)/6_2_detail_route/6_2_detail_route.odb
ANTENNA := $(BUILD)/6_3_antenna/6_3_antenna.odb
ECO := $(BUILD)/6_4_eco/6_4_eco.odb
FINAL := $(BUILD)/final/final.odb
SPEF := $(BUILD)/final/final.slow.spef
GDS := $(BUILD)/final/final.gds
VIEWS ?= $(BUILD)/views
COMMON := flow/common.tcl $(TECH) $(SDC)

.DELETE_ON_ERROR:
# A stage that fails, a missed margin included, keeps what it wrote so that it
# can be read, and loses its stamp so that the next call runs it again.
.PRECIOUS: $(SYNTH) $(FLOORPLAN) $(GLOBAL_PLACE) $(PLACE) $(CTS) $(REPAIR) $(GLOBAL_ROUTE) \
           $(DETAIL_ROUTE) $(ANTENNA) $(ECO) $(FINAL) $(SPEF)

.PHONY: all tech synth floorplan global-place place cts repair global-route detail-route antenna eco \
        final extract final-timing gds views lef liberty netlist spef sdc signoff own-checks ci-flow equivalence equivalence-final \
        early check-floorplan pictures check-cases rtl-paths clean FORCE
all: gds

# CONTENT STAMPS
# A stage runs again only when the content of its inputs or its command
# changes. Each stamp holds the command and the sums of the inputs, and is
# rewritten only when these differ.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/tech: FORCE
	$(call stamp,flow/tech_setup.tcl $(wildcard flow/layer_rc.tcl) $(KIT)/config.mk $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/KLayout/asap7.lyt,$(KIT))

$(STAMPS)/synth: $(TECH) FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/synth_slack.tcl flow/synth_check.tcl flow/settings/synth.tcl $(COMMON),$(SYNTHESIS))

$(STAMPS)/floorplan: $(SYNTH) FORCE
	$(call stamp,$(SYNTH) flow/floorplan.tcl flow/settings/floorplan.tcl flow/utilization.tcl flow/pdn.tcl flow/scan.tcl $(COMMON),$(LAYOUT))

$(STAMPS)/global_place: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN) flow/global_place.tcl flow/settings/global_place.tcl flow/scan.tcl flow/regions.tcl flow/checks.tcl $(LAYOUT_HOOKS) $(COMMON),$(LAYOUT))

$(STAMPS)/place: $(GLOBAL_PLACE) FORCE
	$(call stamp,$(GLOBAL_PLACE) flow/detail_place.tcl flow/settings/global_place.tcl flow/settings/place.tcl flow/scan.tcl flow/regions.tcl flow/checks.tcl $(LAYOUT_HOOKS) $(COMMON),$(LAYOUT))

$(STAMPS)/cts: $(PLACE) FORCE
	$(call stamp,$(PLACE) flow/cts.tcl flow/settings/global_place.tcl flow/settings/cts.tcl flow/scan.tcl flow/regions.tcl $(LAYOUT_HOOKS) $(COMMON),$(LAYOUT))

$(STAMPS)/repair: $(CTS) FORCE
	$(call stamp,$(CTS) flow/repair.tcl flow/settings/repair.tcl flow/regions.tcl $(COMMON),$(LAYOUT))

$(STAMPS)/global_route: $(REPAIR) FORCE
	$(call stamp,$(REPAIR) flow/global_route.tcl flow/settings/global_route.tcl flow/regions.tcl $(COMMON),$(LAYOUT))

$(STAMPS)/detail_route: $(GLOBAL_ROUTE) FORCE
	$(call stamp,$(GLOBAL_ROUTE) flow/detail_route.tcl flow/settings/detail_route.tcl $(COMMON),$(LAYOUT))

$(STAMPS)/antenna: $(DETAIL_ROUTE) FORCE
	$(call stamp,$(DETAIL_ROUTE) flow/antenna.tcl flow/settings/detail_route.tcl $(COMMON),$(LAYOUT))

$(STAMPS)/eco: $(ANTENNA) FORCE
	$(call stamp,$(ANTENNA) flow/eco.tcl flow/settings/eco.tcl $(LAYOUT_HOOKS) $(COMMON),$(LAYOUT))

$(STAMPS)/final: $(ECO) FORCE
	$(call stamp,$(ECO) flow/fill.tcl flow/checks.tcl $(COMMON),$(LAYOUT))

$(STAMPS)/extract: $(FINAL) FORCE
	$(call stamp,$(FINAL) flow/extract.tcl $(COMMON),$(LAYOUT))

$(STAMPS)/gds: $(FINAL) FORCE
	$(call stamp,$(BUILD)/final/final.def flow/gds.py $(KIT)/KLayout/asap7.lyt,klayout)

$(STAMPS)/views: $(SPEF) FORCE
	$(call stamp,$(FINAL) $(SPEF) flow/views.tcl flow/constraints/func.sdc flow/constraints/shift.sdc $(COMMON),$(LAYOUT))

# TECHNOLOGY
tech: $(TECH)
$(TECH): $(STAMPS)/tech
	tclsh flow/tech_setup.tcl $(KIT) $@

# SYNTHESIS
synth: $(SYNTH)
$(SYNTH): $(STAMPS)/synth
	@mkdir -p $(BUILD)/1_synth $(BUILD)/logs
	@test -f $(RTL_LIST) || { echo "no file list $(RTL_LIST)"; exit 1; }
	$(SYNTHESIS) $(TECH) $(RTL_LIST) $(SDC) $(BUILD)/1_synth > $(BUILD)/logs/1_synth.log 2>&1 \
	    || { rm -f $<; tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	$(SYNTHESIS_SLACK) $(BUILD)/logs/1_synth.log > $(BUILD)/1_synth/estimate_slack.txt || { rm -f $<; exit 1; }
	$(LAYOUT) flow/synth_check.tcl > $(BUILD)/logs/1_synth_check.log 2>&1 \
	    || { rm -f $<; tail -30 $(BUILD)/logs/1_synth_check.log; exit 1; }
	@grep '^STAGE\|^SLVT' $(BUILD)/logs/1_synth_check.log

# The worst paths of the synthesis estimate, for the RTL's author. Synthesis
# writes its estimate even when it misses its margin.
rtl-paths:
	@test -f $(BUILD)/1_synth/paths.rpt || { echo "no synthesis timing in $(BUILD)/1_synth"; exit 1; }
	$(RTL_PATHS) $(BUILD)/1_synth > $(BUILD)/rtl_paths.txt
	@head -30 $(BUILD)/rtl_paths.txt

# LAYOUT STAGES
# Each stage loads the checkpoint before it and saves its own, database and
# DEF, and its log's tagged lines are shown.
define layout_stage
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) $(1) > $(BUILD)/logs/$(2).log 2>&1 \
	    || { rm -f $<; grep -h '^[A-Z]\+ \|ERROR\|Error' $(BUILD)/logs/$(2).log | tail -40; exit 1; }
	@grep -h '^\(FLOORPLAN\|REGION\|REGIONS\|SCAN\|CHECK\|CTS\|ROUTE\|ANTENNA\|FILL\|STAGE\) ' $(BUILD)/logs/$(2).log
endef

floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(STAMPS)/floorplan
	$(call layout_stage,flow/floorplan.tcl,2_floorplan)

global-place: $(GLOBAL_PLACE)
$(GLOBAL_PLACE): $(STAMPS)/global_place
	$(call layout_stage,flow/global_place.tcl,3_global_place)

place: $(PLACE)
$(PLACE): $(STAMPS)/place
	$(call layout_stage,flow/detail_place.tcl,4_place)

cts: $(CTS)
$(CTS): $(STAMPS)/cts
	$(call layout_stage,flow/cts.tcl,5_1_cts)

repair: $(REPAIR)
$(REPAIR): $(STAMPS)/repair
	$(call layout_stage,flow/repair.tcl,5_2_repair)

global-route: $(GLOBAL_ROUTE)
$(GLOBAL_ROUTE): $(STAMPS)/global_route
	$(call layout_stage,flow/global_route.tcl,6_1_global_route)

detail-route: $(DETAIL_ROUTE)
$(DETAIL_ROUTE): $(STAMPS)/detail_route
	$(call layout_stage,flow/detail_route.tcl,6_2_detail_route)

antenna: $(ANTENNA)
$(ANTENNA): $(STAMPS)/antenna
	$(call layout_stage,flow/antenna.tcl,6_3_antenna)

eco: $(ECO)
$(ECO): $(STAMPS)/eco
	$(call layout_stage,flow/eco.tcl,6_4_eco)

# The database and DEF of the finished layout are written here, before any
# extraction.
final: $(FINAL)
$(FINAL): $(STAMPS)/final
	$(call layout_stage,flow/fill.tcl,6_5_fill)

extract: $(SPEF)
$(SPEF): $(STAMPS)/extract
	$(call layout_stage,flow/extract.tcl,7_extract)

# FINAL TIMING
# Each mode at each corner in a session of its own, on the flow's extraction.
final-timing: $(SPEF)
	@for mode in func shift; do for corner in slow fast; do \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SPEF=$(BUILD)/final/final.$$corner.spef \
	        SDC=flow/constraints/$$mode.sdc $(LAYOUT) flow/final_timing.tcl > $(BUILD)/logs/7_timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/logs/7_timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -h '^FINAL TIMING' $(BUILD)/logs/7_timing_$${mode}_$$corner.log; \
	done; done

gds: $(GDS)
$(GDS): $(STAMPS)/gds
	klayout -zz -rd layout_def=$(BUILD)/final/final.def -rd out=$@ -rd tech_setup=$(TECH) -r flow/gds.py \
	    > $(BUILD)/logs/8_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/8_gds.log; exit 1; }
	@grep -h '^GDS ' $(BUILD)/logs/8_gds.log

# HAND-OFF VIEWS
# Every view goes to one folder with a manifest of the files. Each corner's
# timing model and each mode's constraints are written in a session of its
# own, with only that corner loaded. With VIEWS_OF_RUN=1 the views of a
# finished run kept elsewhere (BUILD=...) are written to VIEWS, and nothing is
# built or written in that run.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/chambal_iecc.,lef gds v $(VIEW_CORNERS:=.lib) $(VIEW_CORNERS:=.spef) $(VIEW_MODES:=.sdc))
ifeq ($(VIEWS_OF_RUN),1)
VIEW_LOGS ?= $(VIEWS)_logs
VIEW_SOURCE := FORCE
GDS_SOURCE := FORCE
else
VIEW_LOGS ?= $(BUILD)/logs
VIEW_SOURCE := $(STAMPS)/views
GDS_SOURCE := $(GDS)
endif
export VIEWS VIEW_LOGS

define view_session
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	VIEW=$(1) $(LAYOUT) flow/views.tcl > $(VIEW_LOGS)/9_views_$(1).log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/9_views_$(1).log; exit 1; }
endef

$(VIEWS)/chambal_iecc.lef $(VIEWS)/chambal_iecc.v &: $(VIEW_SOURCE)
	$(call view_session,layout)
$(VIEWS)/chambal_iecc.%.lib: $(VIEW_SOURCE)
	$(call view_session,$*)
$(VIEWS)/chambal_iecc.%.sdc: $(VIEW_SOURCE)
	$(call view_session,$*)
# The kit has one set of extraction rules, so the typical corner takes the
# slow corner's parasitics.
$(VIEWS)/chambal_iecc.%.spef: $(VIEW_SOURCE)
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final/final.$(if $(filter typical,$*),slow,$*).spef $@
$(VIEWS)/chambal_iecc.gds: $(GDS_SOURCE)
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final/final.gds $@
$(VIEWS)/manifest.txt: $(VIEW_FILES)
	python3 scripts/views_manifest.py $(VIEWS) $(BUILD) $(VIEW_FILES) > $@.new && mv $@.new $@
	@cat $@

lef: $(VIEWS)/chambal_iecc.lef
liberty: $(addprefix $(VIEWS)/chambal_iecc.,$(VIEW_CORNERS:=.lib))
netlist: $(VIEWS)/chambal_iecc.v
spef: $(addprefix $(VIEWS)/chambal_iecc.,$(VIEW_CORNERS:=.spef))
sdc: $(addprefix $(VIEWS)/chambal_iecc.,$(VIEW_MODES:=.sdc))
views: $(VIEWS)/manifest.txt

# SIGN-OFF
# Everything from a clean checkout to the hand-off views, then the sign-off
# command and the project's own checks on the final layout.
# The own checks run even when the sign-off command fails, and the target
# fails if any of them did.
signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# OWN CHECKS ON THE FINAL LAYOUT
# The correlations compare with the sign-off command's own extraction at the
# slow corner, which the flow's extraction exceeds by about 8% of capacitance.
SIGNOFF_SPEF := build/signoff/chambal_iecc/parasitics/SS.spef
OWN_CHECKS := scan-sim xcheck correlation-rc correlation-wns check-port-clocks check-utilization check-liberty check-lef \
              lockstep-separation netlist-read

own-checks:
	@status=0; \
	for check in check_floorplan check_lockstep check_slvt; do \
	    CHECK_DEF=$(BUILD)/final/final.def $(OPENROAD) scripts/$$check.tcl || { echo "FAILED $$check"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(BUILD)/final/final.v NETLIST_READ=$(BUILD)/final/final.v \
	        FINAL_SPEF=$(SIGNOFF_SPEF) \
	        CHECK_OUT=build/checks/$$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
ci-flow: $(GLOBAL_PLACE)
	CHECK_DEF=$(BUILD)/3_global_place/3_global_place.def $(OPENROAD) scripts/check_slvt.tcl
	$(MAKE) --no-print-directory netlist-read

equivalence: $(GLOBAL_PLACE)
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/3_global_place/netlist.v $(RTL_LIST) $(BUILD)/1_synth/stages $(TECH)

equivalence-final: $(FINAL)
	$(EQUIVALENCE) $(BUILD)/equivalence_final $(BUILD)/final/final.v $(RTL_LIST) $(BUILD)/1_synth/stages $(TECH)

early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place/4_place.def

check-floorplan: $(PLACE)
	CHECK_NETLIST=$(SYNTH) $(OPENROAD) scripts/check_start_utilization.tcl
	$(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) scripts/check_lockstep.tcl
	$(OPENROAD) scripts/check_slvt.tcl

# FAILURE CASES
# Each check is shown to fail on a planted fault. A case passes only when its
# check fails with its own message.
FLOW_CASES := unmatched.sdc unconstrained.sdc macro_overlap.tcl supply_open.tcl
FLOORPLAN_CASES := macro_turned.tcl pin_wrong_edge.tcl chain_broken.tcl
LOCKSTEP_CASES := cell_outside_region.tcl regions_close.tcl
SLVT_CASES := slvt_heavy.tcl
EQUIVALENCE_CASES := gate_swapped.sed
CHECK_DEF := $(BUILD)/4_place/4_place.def
export CHECK_DEF

# expect_failure NAME EXPECTED COMMAND..
EXPECT_FAILURE = expect_failure() { \
	    name=$$1 expected=$$2; shift 2; mkdir -p $(BUILD)/cases; \
	    if env "$$@" > $(BUILD)/cases/$$name.log 2>&1; then echo "$$name: the check passed a planted fault"; return 1; fi; \
	    if ! grep -q "$$expected" $(BUILD)/cases/$$name.log; then echo "$$name: failed without its message"; return 1; fi; \
	    echo "$$name: fails as it must"; grep "^[A-Z]* " $(BUILD)/cases/$$name.log | tail -2 | sed 's/^/    /'; }

check-cases: $(PLACE) netlist-read-case
	@$(EXPECT_FAILURE); set -e; \
	for case in $(filter %.sdc,$(FLOW_CASES)); do \
	    expect_failure $$case '^CHECK' SDC=tests/cases/$$case $(LAYOUT) flow/check_case.tcl; done; \
	for case in $(filter %.tcl,$(FLOW_CASES)); do \
	    expect_failure $$case '^CHECK' CHECK_EDIT=tests/cases/$$case $(LAYOUT) flow/check_case.tcl; done; \
	for case in $(FLOORPLAN_CASES); do \
	    expect_failure $$case '^FLOORPLAN FAIL' CHECK_EDIT=tests/cases/$$case $(OPENROAD) scripts/check_floorplan.tcl; done; \
	expect_failure outline_widened.tcl '^FLOORPLAN FAIL: starting utilization' CHECK_NETLIST=$(SYNTH) \
	    CHECK_EDIT=tests/cases/outline_widened.tcl $(OPENROAD) scripts/check_start_utilization.tcl; \
	for case in $(LOCKSTEP_CASES); do \
	    expect_failure $$case '^LOCKSTEP FAIL' CHECK_EDIT=tests/cases/$$case $(OPENROAD) scripts/check_lockstep.tcl; done; \
	for case in $(SLVT_CASES); do \
	    expect_failure $$case '^SLVT FAIL' CHECK_EDIT=tests/cases/$$case $(OPENROAD) scripts/check_slvt.tcl; done; \
	for case in $(EQUIVALENCE_CASES); do \
	    expect_failure $$case '^EQUIVALENCE FAIL' EQUIVALENCE_EDIT=tests/cases/$$case \
	        $(EQUIVALENCE) $(BUILD)/cases/equivalence $(BUILD)/3_global_place/netlist.v $(RTL_LIST) \
	        $(BUILD)/1_synth/stages $(TECH); done

# PICTURES
# The placed and the routed block, and the global route's demand with the
# gcell edges that the router reported over capacity.
pictures: $(PLACE) $(GLOBAL_ROUTE) $(FINAL)
	@mkdir -p doc/images
	PICTURE_DEF=$(BUILD)/4_place/4_place.def PICTURE_PNG=doc/images/chambal_iecc_placed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/final.def PICTURE_PNG=doc/images/chambal_iecc_routed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	CONGESTION_DEF=$(BUILD)/6_1_global_route/6_1_global_route.def \
	    CONGESTION_GUIDES=$(BUILD)/reports/global_route.guide CONGESTION_REPORT=$(BUILD)/reports/congestion.rpt \
	    CONGESTION_PNG=doc/images/chambal_iecc_congestion.png python3 scripts/congestion_picture.py

clean:
	rm -rf $(BUILD)/1_synth $(BUILD)/2_floorplan $(BUILD)/3_global_place $(BUILD)/4_place $(BUILD)/5_* $(BUILD)/6_* \
	    $(BUILD)/final $(VIEWS) $(STAMPS)
include verify.mk
