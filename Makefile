include tools/tools.mk

BUILD := build/flow
STAMPS := $(BUILD)/stamps
RTL_LIST ?= rtl/files.f
KIT ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG ?= signoff/chambal_iecc.toml

export BUILD
export TECH_SETUP := $(BUILD)/tech/tech.tcl
export SDC ?= flow/constraints/func.sdc

RTL_WORDS := $(shell sed -e 's://.*$$::' -e '/^\s*+/d' $(RTL_LIST) 2>/dev/null)
RTL_FILES := $(foreach file,$(RTL_WORDS),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))

TECH := $(TECH_SETUP)
SYNTH := $(BUILD)/1_synth/synth.v
FLOORPLAN := $(BUILD)/2_floorplan/2_floorplan.odb
GLOBAL_PLACE := $(BUILD)/3_global_place/3_global_place.odb
PLACE := $(BUILD)/4_place/4_place.odb
COMMON := flow/common.tcl flow/settings.tcl $(TECH) $(SDC)

.DELETE_ON_ERROR:

.PHONY: all tech synth floorplan global-place place ci-flow equivalence early check-floorplan picture \
        check-cases clean FORCE
all: place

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
	$(call stamp,flow/tech_setup.tcl $(KIT)/config.mk $(KIT)/setRC.tcl,$(KIT))

$(STAMPS)/synth: $(TECH) FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/synth_slack.tcl flow/synth_check.tcl $(COMMON),$(SYNTHESIS))

$(STAMPS)/floorplan: $(SYNTH) FORCE
	$(call stamp,$(SYNTH) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(COMMON),$(LAYOUT))

$(STAMPS)/global_place: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN) flow/global_place.tcl flow/scan.tcl flow/regions.tcl flow/checks.tcl $(COMMON),$(LAYOUT))

$(STAMPS)/place: $(GLOBAL_PLACE) FORCE
	$(call stamp,$(GLOBAL_PLACE) flow/detail_place.tcl flow/regions.tcl $(COMMON),$(LAYOUT))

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
	    || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	$(SYNTHESIS_SLACK) $(BUILD)/logs/1_synth.log > $(BUILD)/1_synth/estimate_slack.txt
	$(LAYOUT) flow/synth_check.tcl > $(BUILD)/logs/1_synth_check.log 2>&1 \
	    || { tail -30 $(BUILD)/logs/1_synth_check.log; exit 1; }
	@grep '^STAGE\|^SLVT' $(BUILD)/logs/1_synth_check.log

# LAYOUT STAGES
define layout_stage
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) $(1) > $(BUILD)/logs/$(2).log 2>&1 || { grep -h '^CHECK\|^STAGE\|ERROR\|Error' $(BUILD)/logs/$(2).log | tail -40; exit 1; }
	@grep -h '^FLOORPLAN\|^REGION\|^SCAN\|^CHECK\|^STAGE' $(BUILD)/logs/$(2).log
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

# CONTINUOUS INTEGRATION
ci-flow: $(GLOBAL_PLACE)
	CHECK_DEF=$(BUILD)/3_global_place/3_global_place.def $(OPENROAD) scripts/check_slvt.tcl

equivalence: $(GLOBAL_PLACE)
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/3_global_place/netlist.v $(RTL_LIST) $(BUILD)/1_synth/stages $(TECH)

early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place/4_place.def

check-floorplan: $(PLACE)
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
CHECK_DEF := $(BUILD)/4_place/4_place.def
export CHECK_DEF

# expect_failure NAME EXPECTED COMMAND..
EXPECT_FAILURE = expect_failure() { \
	    name=$$1 expected=$$2; shift 2; mkdir -p $(BUILD)/cases; \
	    if env "$$@" > $(BUILD)/cases/$$name.log 2>&1; then echo "$$name: the check passed a planted fault"; return 1; fi; \
	    if ! grep -q "$$expected" $(BUILD)/cases/$$name.log; then echo "$$name: failed without its message"; return 1; fi; \
	    echo "$$name: fails as it must"; grep "^[A-Z]* " $(BUILD)/cases/$$name.log | tail -2 | sed 's/^/    /'; }

check-cases: $(PLACE)
	@$(EXPECT_FAILURE); set -e; \
	for case in $(filter %.sdc,$(FLOW_CASES)); do \
	    expect_failure $$case '^CHECK' SDC=tests/cases/$$case $(LAYOUT) flow/check_case.tcl; done; \
	for case in $(filter %.tcl,$(FLOW_CASES)); do \
	    expect_failure $$case '^CHECK' CHECK_EDIT=tests/cases/$$case $(LAYOUT) flow/check_case.tcl; done; \
	for case in $(FLOORPLAN_CASES); do \
	    expect_failure $$case '^FLOORPLAN FAIL' CHECK_EDIT=tests/cases/$$case $(OPENROAD) scripts/check_floorplan.tcl; done; \
	for case in $(LOCKSTEP_CASES); do \
	    expect_failure $$case '^LOCKSTEP FAIL' CHECK_EDIT=tests/cases/$$case $(OPENROAD) scripts/check_lockstep.tcl; done; \
	for case in $(SLVT_CASES); do \
	    expect_failure $$case '^SLVT FAIL' CHECK_EDIT=tests/cases/$$case $(OPENROAD) scripts/check_slvt.tcl; done

picture: $(PLACE)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

clean:
	rm -rf $(BUILD)/1_synth $(BUILD)/2_floorplan $(BUILD)/3_global_place $(BUILD)/4_place $(STAMPS)
