# ============================================================================
# eco.mk  Partition ECO: the fetch fence beside the count register file
# ============================================================================

# The Makefile no longer includes this file, because the partition's RTL and bench
# now carry the ECO's changes. The ECO and its checks run from a checkout of commit
# 08b4f27, with the files of this folder as they stand there.
#
# The frozen partition's database is the start; its RTL, bench and flow scripts stay
# as they are. The ECO's RTL and bench changes are patches, applied to copies here.
ECO_BUILD       := $(BUILD)/cbr_part_eco
ECO_START       := $(BUILD)/cbr_part
ECO_RTL_PATCH   := eco/cbr_part_rtl.patch
ECO_TB_PATCH    := eco/cbr_part_tb.patch
ECO_TREE_FILES   = $(shell find rtl tb sim -type f)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A hunk that does not apply exactly (no fuzz, no offset beyond patch's own) fails
# the rule. The simulator's file list follows the copy.
define eco_sources
	rm -rf $(1)/rtl $(1)/tb
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for file in $(2); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(1) < $$file \
	    || { echo "eco: $$file does not apply to the present rtl/ and tb/"; exit 1; }; \
	done
	sed -e 's#^rtl/#$(1)/rtl/#' -e 's#^tb/#$(1)/tb/#' tb/cbr_tb.f > $(1)/tb/cbr_tb.f
	touch $@
endef

# The ECO: both patches, and design files for sign-off that name the copies. Each is
# the level's own design file with the RTL and bench paths moved into the copy.

$(ECO_BUILD)/sources.done: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_TREE_FILES) designs/cbr_part.json designs/cbr_top.json
	@mkdir -p $(ECO_BUILD)/design
	for level in cbr_part cbr_top; do \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[3] + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [sys.argv[3] + "/" + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' designs/$$level.json $(ECO_BUILD)/design/$$level.json $(ECO_BUILD); \
	done
	$(call eco_sources,$(ECO_BUILD),$(ECO_RTL_PATCH) $(ECO_TB_PATCH))

# The frozen RTL under the bench patch alone, for the race on the design before the ECO
$(ECO_BUILD)/pre/sources.done: $(ECO_TB_PATCH) $(ECO_TREE_FILES)
	$(call eco_sources,$(ECO_BUILD)/pre,$(ECO_TB_PATCH))

eco-sources: $(ECO_BUILD)/sources.done $(ECO_BUILD)/pre/sources.done

# Patches from the edited copies in eco/src, merged with the present tree first
eco-patch:
	eco/patch.sh $(ECO_PATCH_OPTIONS)

# ----------------------------------------------------------------------------
# Race case
# ----------------------------------------------------------------------------
# The case runs on the frozen RTL and on the ECO, with the probe that prints the
# events of the raced lane by cycle (defined in the run's own file list).
ECO_RACE_SEED ?= 1

define eco_race
	{ echo "+define+FREE_RACE_PROBE"; cat $(1)/tb/cbr_tb.f; } > $(1)/tb/race.f
	$(call simulate,$(1)/tb/race.f,cbr_tb,$(ECO_RACE_SEED)) +test=free_race > $(2) 2>&1; status=$$?; \
	grep -h "BENCH" $(2); exit $$status
endef

eco-race-pre: $(ECO_BUILD)/pre/sources.done
	$(call eco_race,$(ECO_BUILD)/pre,$(ECO_BUILD)/race_pre.log)

eco-race: $(ECO_BUILD)/sources.done
	$(call eco_race,$(ECO_BUILD),$(ECO_BUILD)/race_eco.log)

.PHONY: eco-sources eco-patch eco-race-pre eco-race

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
# Every run that the partition's design file lists, and the free race alone, in the
# simulator, from the patched copy
eco_runs    = $(shell python3 -c 'import json; print("\n".join(r.replace(" ", "@") for r in json.load(open("designs/cbr_part.json"))["bench"]["plusargs"]))')

eco-bench: $(ECO_BUILD)/sources.done
	@mkdir -p $(ECO_BUILD)/bench
	@status=0; index=0; for run in $(eco_runs) +test=free_race; do \
	  index=$$((index + 1)); args=$$(echo "$$run" | tr "@" " "); \
	  $(call simulate,$(ECO_BUILD)/tb/cbr_tb.f,cbr_tb,1) $$args > $(ECO_BUILD)/bench/run_$$index.log 2>&1 || status=1; \
	  echo "$$args: $$(grep -h '^BENCH' $(ECO_BUILD)/bench/run_$$index.log | tail -1)"; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
ECO_RTL_FILES = $(ECO_BUILD)/rtl/common/*.v $(ECO_BUILD)/rtl/part/*.v

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/sources.done tools/synth.tcl $(call flow_sdc,cbr_part)
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=cbr_part SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_SDC="$(call flow_sdc,cbr_part)" \
	SYNTH_BLACKBOXES="" SYNTH_EXTRA_LIBS="" \
	$(call synthesize,,$(@D)/logs/1_synth.log)

.PHONY: eco-bench

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The changed cones between the frozen partition's netlist and the patched RTL's go
# into a copy of its final database. The partition's own final and stream stages
# then run on the ECO's build folder.
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LEFS    = "$(ECO_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef" \
              $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(ECO_LEF_DIR)/$(macro).lef)
ECO_LIBS    = "$(ECO_LIB_DIR)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*"
eco_env     = FLOW_LEVEL=cbr_part FLOW_BUILD=$(ECO_BUILD) FLOW_OVERFLOW_LIMIT=0 FLOW_PART_VIEWS=

$(ECO_BUILD)/eco_patch.tcl: $(ECO_START)/1_synth.v $(ECO_BUILD)/1_synth.v flow/eco_patch.py
	python3 flow/eco_patch.py --old $(ECO_START)/1_synth.v --new $(ECO_BUILD)/1_synth.v \
	  --lef $(ECO_LEFS) --lib $(ECO_LIBS) --out $@ > $(ECO_BUILD)/logs/eco_patch.log 2>&1 \
	  || { tail -3 $(ECO_BUILD)/logs/eco_patch.log; exit 1; }
	@head -1 $(ECO_BUILD)/logs/eco_patch.log

$(ECO_BUILD)/9_detail_route.odb: $(ECO_START)/10_final.odb $(ECO_BUILD)/eco_patch.tcl flow/eco_change.tcl \
                                 flow/common.tcl flow/settings/cbr_part.tcl $(call flow_sdc,cbr_part) $(PNR_HOOKS)
	$(eco_env) ECO_START_DB=$(ECO_START)/10_final.odb ECO_PATCH=$(ECO_BUILD)/eco_patch.tcl \
	$(call place_route,flow/eco_change.tcl,$(ECO_BUILD)/logs/9_eco_change.log)

$(ECO_BUILD)/10_final.odb: $(ECO_BUILD)/9_detail_route.odb flow/finish.tcl flow/common.tcl flow/settings/cbr_part.tcl
	$(eco_env) FLOW_ROUTED=9_detail_route $(call place_route,flow/finish.tcl,$(ECO_BUILD)/logs/10_final.log)

$(ECO_BUILD)/10_final.gds: $(ECO_BUILD)/10_final.odb flow/stream.py
	STREAM_DEF=$(@D)/10_final.def STREAM_GDS=$@ STREAM_TOP=cbr_part STREAM_BLOCKS="" STREAM_LEFS="" \
	$(call stream_layout,flow/stream.py,$(@D)/logs/10_final_gds.log)

# Views for the top: the abstract (the outline and pins are those of the frozen
# partition) and one timing view a corner, each in a session of its own
ECO_VIEWS = $(ECO_BUILD)/views/cbr_part.lef $(foreach corner,SS TT FF,$(ECO_BUILD)/views/10_final/cbr_part_$(corner).lib)

$(ECO_BUILD)/views/cbr_part.lef: $(ECO_BUILD)/10_final.odb flow/views.tcl
	@mkdir -p $(@D)
	$(eco_env) VIEW_SOURCE=10_final VIEW_KIND=lef VIEW_FILE=$@ \
	$(call place_route,flow/views.tcl,$(ECO_BUILD)/logs/views_lef.log)

$(ECO_BUILD)/views/10_final/cbr_part_%.lib: $(ECO_BUILD)/10_final.odb flow/views.tcl constraints/cbr_part.func.sdc
	@mkdir -p $(@D)
	$(eco_env) VIEW_SOURCE=10_final VIEW_KIND=lib VIEW_CORNER=$* VIEW_FILE=$@ \
	$(call place_route,flow/views.tcl,$(ECO_BUILD)/logs/views_10_final_$*.log)

eco-layout: $(ECO_BUILD)/10_final.gds $(ECO_VIEWS)

.PHONY: eco-layout

# ----------------------------------------------------------------------------
# Kept instances
# ----------------------------------------------------------------------------
# At least 97% of the partition's placed instances keep master and location. The
# planted case moves every 25th instance of the start layout one site, which must fail.
eco-kept: $(ECO_BUILD)/10_final.odb scripts/eco_kept.py
	@python3 scripts/eco_kept.py --start $(ECO_START)/10_final.def --eco $(ECO_BUILD)/10_final.def \
	  > $(ECO_BUILD)/reports/eco_kept.txt; status=$$?; cat $(ECO_BUILD)/reports/eco_kept.txt; exit $$status

eco-kept-case: scripts/eco_kept.py tests/cases/move_instances.py
	@mkdir -p $(BUILD)/cases
	python3 tests/cases/move_instances.py $(ECO_START)/10_final.def $(BUILD)/cases/eco_kept_moved.def
	@python3 scripts/eco_kept.py --start $(ECO_START)/10_final.def --eco $(BUILD)/cases/eco_kept_moved.def \
	  > $(BUILD)/cases/eco_kept.log; status=$$?; cat $(BUILD)/cases/eco_kept.log; \
	if [ $$status -eq 0 ]; then echo "eco_kept passed the layout with moved instances"; exit 1; fi; \
	grep -q "^FAIL  eco_kept: .* keep master and location" $(BUILD)/cases/eco_kept.log \
	  || { echo "eco_kept failed the case, but not on the kept share"; exit 1; }; \
	echo "eco_kept failed the layout with every 25th instance moved, as it must"

.PHONY: eco-kept eco-kept-case

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The project's equivalence target proves the ECO's final netlist equal to the
# patched RTL (make equivalence-cbr_part_eco).
EQ_TOP_cbr_part_eco   := cbr_part
EQ_FILES_cbr_part_eco  = $(ECO_RTL_FILES)
EQ_SDC_cbr_part_eco    = $(call flow_sdc,cbr_part)

# ----------------------------------------------------------------------------
# Top on the ECO partition
# ----------------------------------------------------------------------------
# The top's routed database is timed on the ECO partition's views and repaired only
# where an end fails worse than before; the abstract is unchanged. The supply feed
# points of the top's grid go with it, for the top's ECO sign-off configuration.
ECO_TOP_BUILD := $(BUILD)/cbr_top_eco
ECO_TOP_START := $(BUILD)/cbr_top

$(ECO_TOP_BUILD)/10_final.odb: $(ECO_TOP_START)/10_final.odb $(ECO_VIEWS) flow/eco_top.tcl flow/common.tcl \
                               flow/settings/cbr_top.tcl $(call flow_sdc,cbr_top) $(PNR_HOOKS)
	@mkdir -p $(@D)/logs $(@D)/reports
	cp $(ECO_TOP_START)/supply_sources.toml $(@D)/supply_sources.toml
	FLOW_LEVEL=cbr_top FLOW_BUILD=$(ECO_TOP_BUILD) FLOW_OVERFLOW_LIMIT=0 FLOW_PART_VIEWS=$(ECO_BUILD)/views/10_final \
	ECO_TOP_START_DB=$(ECO_TOP_START)/10_final.odb $(call place_route,flow/eco_top.tcl,$(ECO_TOP_BUILD)/logs/10_final.log)

$(ECO_TOP_BUILD)/10_final.gds: $(ECO_TOP_BUILD)/10_final.odb $(ECO_BUILD)/10_final.gds flow/stream.py
	STREAM_DEF=$(@D)/10_final.def STREAM_GDS=$@ STREAM_TOP=cbr_top STREAM_BLOCKS="$(ECO_BUILD)/10_final.gds" \
	STREAM_LEFS="$(ECO_BUILD)/views/cbr_part.lef" $(call stream_layout,flow/stream.py,$(@D)/logs/10_final_gds.log)

# The top's RTL and synthesis are those of the frozen top, whose netlist the ECO
# sign-off configuration names beside the ECO layout
$(ECO_TOP_BUILD)/1_synth.v: $(ECO_TOP_START)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

eco-top: $(ECO_TOP_BUILD)/10_final.gds $(ECO_TOP_BUILD)/1_synth.v

# The top's own layout keeps outline, pins and ports. It stands in for the sign-off
# command's frozen check at the top, which stops when the ECO leaves the top's DEF
# unchanged (signoff/pending, cbr_top_eco:frozen). The planted case moves one pin.
eco-top-frozen: $(ECO_TOP_BUILD)/10_final.odb scripts/eco_top_frozen.py
	@python3 scripts/eco_top_frozen.py --start $(ECO_TOP_START)/10_final.def --eco $(ECO_TOP_BUILD)/10_final.def \
	  > $(ECO_TOP_BUILD)/reports/eco_top_frozen.txt; status=$$?; cat $(ECO_TOP_BUILD)/reports/eco_top_frozen.txt; exit $$status

eco-top-frozen-case: scripts/eco_top_frozen.py tests/cases/move_pin.py
	@mkdir -p $(BUILD)/cases
	python3 tests/cases/move_pin.py $(ECO_TOP_START)/10_final.def $(BUILD)/cases/eco_top_moved_pin.def
	@python3 scripts/eco_top_frozen.py --start $(ECO_TOP_START)/10_final.def --eco $(BUILD)/cases/eco_top_moved_pin.def \
	  > $(BUILD)/cases/eco_top_frozen.log; status=$$?; cat $(BUILD)/cases/eco_top_frozen.log; \
	if [ $$status -eq 0 ]; then echo "eco_top_frozen passed the layout with a moved pin"; exit 1; fi; \
	grep -q "^FAIL  eco_top_frozen/pins  1 pins" $(BUILD)/cases/eco_top_frozen.log \
	  || { echo "eco_top_frozen failed the case, but not on the moved pin"; exit 1; }; \
	echo "eco_top_frozen failed the layout with one pin moved, as it must"

# The spread drop check on the ECO top, from the ECO runs of both levels; it stands in
# for the sign-off drop analysis there as at the frozen top (cbr_top_eco:ir)
ir-spread-eco:
	$(MAKE) --no-print-directory ir-spread IR_SIGNOFF_TOP=$(BUILD)/signoff/cbr_top_eco \
	  IR_SIGNOFF_PART=$(BUILD)/signoff/cbr_part_eco IR_DB=$(ECO_TOP_BUILD)/10_final.odb \
	  IR_OUT=$(TIMING_OUT)/ir_spread_eco TIMING_TOP_BUILD=$(ECO_TOP_BUILD)

.PHONY: eco-top eco-top-frozen eco-top-frozen-case ir-spread-eco
