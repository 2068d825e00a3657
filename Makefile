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

# Partition views that the top reads. The abstract is written once from the placed
# partition, since its outline, pins and blocked layers are fixed at the floorplan. The
# timing views stand in a folder named by the stage they come from: synthesis and
# placement of the top read those of the placed partition, its clock tree and later
# stages those of PART_VIEW_SOURCE (the routed partition; 7_cts lets the top start
# while the partition routes).
PLACE_VIEW_SOURCE ?= 6_detail_place
PART_VIEW_SOURCE  ?= 10_final
PART_VIEW_DIR      = $(BUILD)/cbr_part/views
part_libs          = $(foreach corner,SS TT FF,$(PART_VIEW_DIR)/$(1)/cbr_part_$(corner).lib)
PLACE_VIEWS        = $(PART_VIEW_DIR)/cbr_part.lef $(call part_libs,$(PLACE_VIEW_SOURCE))
ROUTE_VIEWS        = $(PART_VIEW_DIR)/cbr_part.lef $(call part_libs,$(PART_VIEW_SOURCE))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_BLACKBOXES_cbr_top  := cbr_part
SYNTH_EXTRA_LIBS_cbr_top   = $(PART_VIEW_DIR)/$(PLACE_VIEW_SOURCE)/cbr_part_SS.lib
SYNTH_NEEDS_cbr_top        = $(PART_VIEW_DIR)/$(PLACE_VIEW_SOURCE)/cbr_part_SS.lib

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
# Stages from the clock tree on (a second argument) read the later partition views.
FLOW_COMMON := flow/common.tcl flow/settings/%.tcl $$(call flow_sdc,$$*) $(PNR_HOOKS)

# Global route fails on any overflow; OVERFLOW_LIMIT lets a run go on to detailed
# routing with that many tracks over, for a look at a layout that is not ready.
OVERFLOW_LIMIT ?= 0

stage_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_OVERFLOW_LIMIT=$(OVERFLOW_LIMIT) \
            FLOW_PART_VIEWS=$(PART_VIEW_DIR)/$(if $(2),$(PART_VIEW_SOURCE),$(PLACE_VIEW_SOURCE))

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

$(BUILD)/%/7_cts.odb: $(BUILD)/%/6_detail_place.odb flow/cts.tcl $(FLOW_COMMON) $$(CTS_NEEDS_$$*)
	$(call stage_env,$*,routed) $(call place_route,flow/cts.tcl,$(@D)/logs/7_cts.log)

# The congestion picture is drawn also when the stage fails on overflow
$(BUILD)/%/8_global_route.odb: $(BUILD)/%/7_cts.odb flow/global_route.tcl flow/congestion.py $(FLOW_COMMON)
	$(call stage_env,$*,routed) $(call place_route,flow/global_route.tcl,$(@D)/logs/8_global_route.log); status=$$?; \
	CONGESTION_MAP=$(@D)/reports/8_global_route_congestion.map CONGESTION_PNG=$(@D)/reports/8_global_route_congestion.png \
	$(call stream_layout,flow/congestion.py,$(@D)/logs/8_global_route_congestion.log); exit $$status

$(BUILD)/%/9_detail_route.odb: $(BUILD)/%/8_global_route.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(call stage_env,$*,routed) $(call place_route,flow/detail_route.tcl,$(@D)/logs/9_detail_route.log)

# The top is repaired once more on its routed and extracted layout, the changed nets
# are routed again, and then the nets of any router markers left. The partition goes
# to its final stage from detailed routing.
ROUTED_cbr_part := 9_detail_route
ROUTED_cbr_top  := 9_balance

$(BUILD)/%/9_eco.odb: $(BUILD)/%/9_detail_route.odb flow/eco.tcl $(FLOW_COMMON)
	$(call stage_env,$*,routed) $(call place_route,flow/eco.tcl,$(@D)/logs/9_eco.log)

$(BUILD)/%/9_reroute.odb: $(BUILD)/%/9_eco.odb flow/reroute.tcl $(FLOW_COMMON)
	$(call stage_env,$*,routed) $(call place_route,flow/reroute.tcl,$(@D)/logs/9_reroute.log)

$(BUILD)/%/9_balance.odb: $(BUILD)/%/9_reroute.odb flow/balance.tcl $(FLOW_COMMON)
	$(call stage_env,$*,routed) $(call place_route,flow/balance.tcl,$(@D)/logs/9_balance.log)

$(BUILD)/%/10_final.odb: $(BUILD)/%/$$(ROUTED_$$*).odb flow/finish.tcl $(FLOW_COMMON)
	$(call stage_env,$*,routed) FLOW_ROUTED=$(ROUTED_$*) $(call place_route,flow/finish.tcl,$(@D)/logs/10_final.log)

FLOORPLAN_NEEDS_cbr_top = $(PLACE_VIEWS)
CTS_NEEDS_cbr_top       = $(ROUTE_VIEWS)

# ----------------------------------------------------------------------------
# Layout stream and picture
# ----------------------------------------------------------------------------
# The DEF is streamed with the kit's cell layouts; the top places the routed partition.
GDS_BLOCKS_cbr_top = $(BUILD)/cbr_part/10_final.gds
GDS_LEFS_cbr_top   = $(PART_VIEW_DIR)/cbr_part.lef

$(BUILD)/%/10_final.gds: $(BUILD)/%/10_final.odb flow/stream.py $$(GDS_BLOCKS_$$*)
	STREAM_DEF=$(@D)/10_final.def STREAM_GDS=$@ STREAM_TOP=$* STREAM_BLOCKS="$(GDS_BLOCKS_$*)" STREAM_LEFS="$(GDS_LEFS_$*)" \
	$(call stream_layout,flow/stream.py,$(@D)/logs/10_final_gds.log)

$(BUILD)/%/reports/10_final.png: $(BUILD)/%/10_final.gds flow/picture.py
	PICTURE_GDS=$< PICTURE_PNG=$@ PICTURE_TOP=$* \
	$(call stream_layout,flow/picture.py,$(@D)/../logs/10_final_png.log)

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# One session for each corner, so each view keeps its own clock-to-output.
$(PART_VIEW_DIR)/cbr_part.lef: $(BUILD)/cbr_part/$(PLACE_VIEW_SOURCE).odb flow/views.tcl
	@mkdir -p $(@D)
	$(call stage_env,cbr_part) VIEW_SOURCE=$(PLACE_VIEW_SOURCE) VIEW_KIND=lef VIEW_FILE=$@ \
	$(call place_route,flow/views.tcl,$(BUILD)/cbr_part/logs/views_lef.log)

define part_view_rule
$(PART_VIEW_DIR)/$(1)/cbr_part_%.lib: $(BUILD)/cbr_part/$(1).odb flow/views.tcl constraints/cbr_part.func.sdc
	@mkdir -p $$(@D)
	$$(call stage_env,cbr_part) VIEW_SOURCE=$(1) VIEW_KIND=lib VIEW_CORNER=$$* VIEW_FILE=$$@ \
	$$(call place_route,flow/views.tcl,$(BUILD)/cbr_part/logs/views_$(1)_$$*.log)
endef
$(foreach source,$(sort $(PLACE_VIEW_SOURCE) $(PART_VIEW_SOURCE)),$(eval $(call part_view_rule,$(source))))

# ----------------------------------------------------------------------------
# Targets by stage and level
# ----------------------------------------------------------------------------
STAGES := synth:1_synth.v floorplan:2_floorplan.odb pdn:3_pdn.odb scan:4_scan.odb \
          global_place:5_global_place.odb detail_place:6_detail_place.odb cts:7_cts.odb \
          global_route:8_global_route.odb detail_route:9_detail_route.odb eco:9_eco.odb reroute:9_reroute.odb balance:9_balance.odb \
          final:10_final.odb \
          gds:10_final.gds picture:reports/10_final.png

define stage_targets
$(1)-$(2): $(BUILD)/$(2)/$(3)
.PHONY: $(1)-$(2)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(eval $(call stage_targets,$(word 1,$(subst :, ,$(stage))),$(level),$(word 2,$(subst :, ,$(stage)))))))

views-cbr_part: $(ROUTE_VIEWS)

# Both levels through detailed placement, the top on views of the placed partition
place: detail_place-cbr_part detail_place-cbr_top

# Both levels through detailed routing, streamed, the top on views of the routed partition
route: picture-cbr_part picture-cbr_top

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
define level_checks
check-floorplan-$(1): $(BUILD)/$(1)/6_detail_place.odb scripts/check_floorplan.tcl
	$$(call stage_env,$(1)) CHECK_STAGE=6_detail_place $$(call place_route,scripts/check_floorplan.tcl,$(BUILD)/$(1)/logs/check_floorplan.log) \
	  || { grep -h "^FAIL" $(BUILD)/$(1)/logs/check_floorplan.log; exit 1; }
	@grep -h "^PASS" $(BUILD)/$(1)/logs/check_floorplan.log

early-$(1): $(BUILD)/$(1)/6_detail_place.odb $$(EARLY_NEEDS_$(1))
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/6_detail_place.def -j $(THREADS) $$(EARLY_VARS_$(1))
endef

# An early run judges the placed level, the top with the views of the placed partition
EARLY_VARS_cbr_part = -D build=$(BUILD)/cbr_part
EARLY_VARS_cbr_top  = -D build=$(BUILD)/cbr_top -D part=$(BUILD)/cbr_part -D views=$(PLACE_VIEW_SOURCE)
EARLY_NEEDS_cbr_top = $(PLACE_VIEWS)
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

include ci.mk
include timing.mk
include checks.mk
include handoff.mk

.DELETE_ON_ERROR:
.PHONY: place route rebuild views-cbr_part clean $(addprefix check-floorplan-,$(LEVELS)) check-floorplan-case $(addprefix early-,$(LEVELS))
