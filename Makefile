# ============================================================================
# Makefile  Gozo-CBR build: synthesis, layout stages and checks
# ============================================================================

include tools/tools.mk

.DEFAULT_GOAL := place

BUILD      := build
DESIGNS    ?= designs
LEVELS     := cbr_part cbr_top
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

.SECONDEXPANSION:

# Design lists from the design JSON
json_list   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGNS)/$(1).json"))$(2)))')
rtl_files   = $(call json_list,$(1),["files"])
flow_sdc    = $(call json_list,$(1),["flow"]["sdc"])

# Partition views that the top reads
PART_VIEWS := $(BUILD)/cbr_part/views/cbr_part.lef \
              $(BUILD)/cbr_part/views/cbr_part_SS.lib \
              $(BUILD)/cbr_part/views/cbr_part_FF.lib \
              $(BUILD)/cbr_part/views/cbr_part_TT.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_BLACKBOXES_cbr_top  := cbr_part
SYNTH_EXTRA_LIBS_cbr_top   = $(BUILD)/cbr_part/views/cbr_part_SS.lib
SYNTH_NEEDS_cbr_top        = $(BUILD)/cbr_part/views/cbr_part_SS.lib

$(BUILD)/%/1_synth.v: $(DESIGNS)/%.json tools/synth.tcl $$(call rtl_files,$$*) $$(call flow_sdc,$$*) $$(SYNTH_NEEDS_$$*)
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=$* SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(call rtl_files,$*)" SYNTH_SDC="$(call flow_sdc,$*)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" SYNTH_EXTRA_LIBS="$(SYNTH_EXTRA_LIBS_$*)" \
	$(call synthesize,,$(@D)/logs/1_synth.log)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the checkpoint of the one before and writes its own, with a DEF.
FLOW_COMMON := flow/common.tcl flow/settings/%.tcl $$(call flow_sdc,$$*)

stage_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $$(FLOORPLAN_NEEDS_$$*)
	$(call stage_env,$*) $(call place_route,flow/floorplan.tcl,$(@D)/logs/2_floorplan.log)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call stage_env,$*) $(call place_route,flow/pdn.tcl,$(@D)/logs/3_pdn.log)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/3_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call stage_env,$*) $(call place_route,flow/scan_swap.tcl,$(@D)/logs/4_scan.log)

$(BUILD)/%/5_global_place.odb: $(BUILD)/%/4_scan.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call stage_env,$*) $(call place_route,flow/global_place.tcl,$(@D)/logs/5_global_place.log)

$(BUILD)/%/6_detail_place.odb: $(BUILD)/%/5_global_place.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call stage_env,$*) $(call place_route,flow/detail_place.tcl,$(@D)/logs/6_detail_place.log)

FLOORPLAN_NEEDS_cbr_top = $(PART_VIEWS)

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# One session for each corner, so each view keeps its own clock-to-output.
PART_VIEW_SOURCE ?= 6_detail_place

$(BUILD)/cbr_part/views/cbr_part.lef: $(BUILD)/cbr_part/$(PART_VIEW_SOURCE).odb flow/views.tcl
	@mkdir -p $(@D)
	$(call stage_env,cbr_part) VIEW_SOURCE=$(PART_VIEW_SOURCE) VIEW_KIND=lef \
	$(call place_route,flow/views.tcl,$(BUILD)/cbr_part/logs/views_lef.log)

$(BUILD)/cbr_part/views/cbr_part_%.lib: $(BUILD)/cbr_part/$(PART_VIEW_SOURCE).odb flow/views.tcl
	@mkdir -p $(@D)
	$(call stage_env,cbr_part) VIEW_SOURCE=$(PART_VIEW_SOURCE) VIEW_KIND=lib VIEW_CORNER=$* \
	$(call place_route,flow/views.tcl,$(BUILD)/cbr_part/logs/views_$*.log)

# ----------------------------------------------------------------------------
# Targets by stage and level
# ----------------------------------------------------------------------------
STAGES := synth:1_synth.v floorplan:2_floorplan.odb pdn:3_pdn.odb scan:4_scan.odb \
          global_place:5_global_place.odb detail_place:6_detail_place.odb

define stage_targets
$(1)-$(2): $(BUILD)/$(2)/$(3)
.PHONY: $(1)-$(2)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(eval $(call stage_targets,$(word 1,$(subst :, ,$(stage))),$(level),$(word 2,$(subst :, ,$(stage)))))))

views-cbr_part: $(PART_VIEWS)
place: detail_place-cbr_part detail_place-cbr_top

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
define level_checks
check-floorplan-$(1): $(BUILD)/$(1)/6_detail_place.odb scripts/check_floorplan.tcl
	$$(call stage_env,$(1)) CHECK_STAGE=6_detail_place $$(call place_route,scripts/check_floorplan.tcl,$(BUILD)/$(1)/logs/check_floorplan.log) \
	  || { grep -h "^FAIL" $(BUILD)/$(1)/logs/check_floorplan.log; exit 1; }
	@grep -h "^PASS" $(BUILD)/$(1)/logs/check_floorplan.log

early-$(1): $(BUILD)/$(1)/6_detail_place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/6_detail_place.def -j $(THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# The bad floorplan case plants four faults, and each must fail its check
CASE_FAILS := macro_plan keep_out pins chains

check-floorplan-case: $(BUILD)/cbr_part/6_detail_place.odb scripts/check_floorplan.tcl tests/cases/bad_floorplan.tcl
	@mkdir -p $(BUILD)/cases
	$(call stage_env,cbr_part) CHECK_STAGE=6_detail_place CHECK_CASE=tests/cases/bad_floorplan.tcl \
	$(call place_route,scripts/check_floorplan.tcl,$(BUILD)/cases/bad_floorplan.log) \
	  && { echo "check_floorplan passed the bad floorplan"; exit 1; } || true
	@grep -h "^FAIL" $(BUILD)/cases/bad_floorplan.log
	@for check in $(CASE_FAILS); do \
	  grep -q "^FAIL  $$check " $(BUILD)/cases/bad_floorplan.log || { echo "check_floorplan missed the planted fault of $$check"; exit 1; }; \
	done
	@echo "check_floorplan failed the bad floorplan on $(CASE_FAILS), as it must"

clean:
	rm -rf $(BUILD)/cbr_part $(BUILD)/cbr_top $(BUILD)/cases

# Clean rebuild of both levels from the checkout
rebuild:
	$(MAKE) clean
	$(MAKE) place

.DELETE_ON_ERROR:
.PHONY: place rebuild views-cbr_part clean $(addprefix check-floorplan-,$(LEVELS)) check-floorplan-case $(addprefix early-,$(LEVELS))
