# ============================================================================
# timing.mk  Flat timing across both levels and layout metrics
# ============================================================================

TIMING_OUT        ?= $(BUILD)/timing
TIMING_PART_BUILD ?= $(BUILD)/cbr_part
TIMING_TOP_BUILD  ?= $(BUILD)/cbr_top
TIMING_PART_VIEWS ?= $(TIMING_PART_BUILD)/views
TIMING_VIEW_STAGE ?= $(PART_VIEW_SOURCE)
TIMING_CORNERS    ?= SS FF
TIMING_PENDING    ?= signoff/pending

# Modes and their constraints, as the sign-off configurations name them
toml_modes = $(shell python3 -c 'import tomllib; print(" ".join(m["name"] for m in tomllib.load(open("signoff/$(1).toml", "rb"))["mode"]))')
toml_sdc   = $(shell python3 -c 'import tomllib; print(" ".join(next(m for m in tomllib.load(open("signoff/$(1).toml", "rb"))["mode"] if m["name"] == "$(2)")["sdc"]))')
TIMING_MODES ?= $(call toml_modes,cbr_top)

# Verdict lines of a session's log
show_verdicts = grep -h "^PASS\|^FAIL\|^OPEN" $(1) || { echo "FAIL  no verdict in $(1)"; false; }

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Each level is extracted from its final database. The partition alone and the top
# alone are timed first, one session for each mode and corner, and each flat session
# compares its figures with theirs. The flat sessions all run once every session
# alone has given its figures, and the target fails if any flat session fails.
FLAT_OUT         ?= $(TIMING_OUT)/flat
FLAT_PART_DB     ?= $(TIMING_PART_BUILD)/10_final.odb
FLAT_TOP_DB      ?= $(TIMING_TOP_BUILD)/10_final.odb
FLAT_PART_NET    ?= $(TIMING_PART_BUILD)/10_final.v
FLAT_TOP_NET     ?= $(TIMING_TOP_BUILD)/10_final.v
FLAT_PART_SPEF   ?= $(FLAT_OUT)/cbr_part.spef
FLAT_TOP_SPEF    ?= $(FLAT_OUT)/cbr_top.spef
FLAT_PART_LEF    ?= $(TIMING_PART_VIEWS)/cbr_part.lef
FLAT_PART_LIB    ?= $(TIMING_PART_VIEWS)/$(TIMING_VIEW_STAGE)/cbr_part_%CORNER%.lib
FLAT_PENDING     ?= $(TIMING_PENDING)

# Flat sessions time the partitions' SRAMs from their netlists, so they also read the
# partition SRAM derates
FLAT_EXTRA_SDC   ?= constraints/cbr_flat.sdc

flat_level_build = $(if $(filter cbr_part,$(1)),$(TIMING_PART_BUILD),$(TIMING_TOP_BUILD))

# Extraction of a level: level, database, SPEF
flat_extract = FLOW_LEVEL=$(1) FLOW_BUILD=$(call flat_level_build,$(1)) FLAT_STEP=extract FLAT_OUT=$(FLAT_OUT) \
  FLAT_DB=$(2) FLAT_SPEF=$(3) $(call place_route,scripts/flat_timing.tcl,$(FLAT_OUT)/logs/extract_$(1).log) \
  || { grep -h "^FAIL\|Error" $(FLAT_OUT)/logs/extract_$(1).log; false; }

# One timing session: step (part, top or flat), mode, corner, log, other settings
flat_inputs_part = FLOW_LEVEL=cbr_part FLOW_BUILD=$(TIMING_PART_BUILD) FLAT_NETLIST=$(FLAT_PART_NET) FLAT_SPEF=$(FLAT_PART_SPEF) \
  FLAT_SDC="$(call toml_sdc,cbr_part,$(1))"
flat_inputs_top  = FLOW_LEVEL=cbr_top FLOW_BUILD=$(TIMING_TOP_BUILD) FLAT_NETLIST=$(FLAT_TOP_NET) FLAT_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PART_LEF=$(FLAT_PART_LEF) FLAT_PART_LIB=$(FLAT_PART_LIB) FLAT_SDC="$(call toml_sdc,cbr_top,$(1))"
flat_inputs_flat = FLOW_LEVEL=cbr_top FLOW_BUILD=$(TIMING_TOP_BUILD) FLAT_TOP_NETLIST=$(FLAT_TOP_NET) FLAT_PART_NETLIST=$(FLAT_PART_NET) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF=$(FLAT_PART_SPEF) FLAT_SDC="$(call toml_sdc,cbr_top,$(1)) $(FLAT_EXTRA_SDC)"

flat_session = $(call flat_inputs_$(1),$(2)) FLAT_STEP=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(FLAT_OUT) \
  FLAT_PENDING=$(FLAT_PENDING) $(5) $(call place_route,scripts/flat_timing.tcl,$(4)); \
  session=$$?; $(call show_verdicts,$(4)); grep -h "^$(1)/.* ends failing" $(4); test $$session -eq 0

flat_sessions = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  { $(call flat_session,$(1),$(mode),$(corner),$(FLAT_OUT)/logs/$(1)_$(mode)_$(corner).log); } || status=1;))

flat-timing:
	@mkdir -p $(FLAT_OUT)/logs
	$(call flat_extract,cbr_part,$(FLAT_PART_DB),$(FLAT_PART_SPEF))
	$(call flat_extract,cbr_top,$(FLAT_TOP_DB),$(FLAT_TOP_SPEF))
	@status=0; $(call flat_sessions,part) $(call flat_sessions,top) exit $$status
	@status=0; $(call flat_sessions,flat) \
	cat $(FLAT_OUT)/flat_*.compare; exit $$status

# The bad case slows the clock net into one partition in the top's parasitics, so hold
# fails on the paths into it at the slow corner, where the routed levels meet hold, and
# setup on the paths out of it. A missing SPEF must fail as well.
FLAT_CASE_OUT      = $(TIMING_OUT)/flat_case
FLAT_CASE_INSTANCE = u_part0

flat-timing-case: FLAT_OUT       = $(FLAT_CASE_OUT)
flat-timing-case: FLAT_PENDING   = /dev/null
flat-timing-case: FLAT_PART_SPEF = $(FLAT_CASE_OUT)/cbr_part.spef
flat-timing-case: FLAT_TOP_SPEF  = $(FLAT_CASE_OUT)/cbr_top.spef
flat-timing-case:
	@mkdir -p $(FLAT_OUT)/logs
	$(call flat_extract,cbr_part,$(FLAT_PART_DB),$(FLAT_PART_SPEF))
	$(call flat_extract,cbr_top,$(FLAT_TOP_DB),$(FLAT_TOP_SPEF))
	tclsh tests/cases/bad_flat_spef.tcl $(FLAT_TOP_NET) $(FLAT_CASE_INSTANCE) $(FLAT_TOP_SPEF) $(FLAT_OUT)/bad_top.spef
	$(call flat_session,part,func,SS,$(FLAT_OUT)/logs/part_func_SS.log)
	$(call flat_session,top,func,SS,$(FLAT_OUT)/logs/top_func_SS.log)
	{ $(call flat_session,flat,func,SS,$(FLAT_OUT)/logs/flat_func_SS.log,FLAT_TOP_SPEF=$(FLAT_OUT)/bad_top.spef); } \
	  && { echo "flat_timing passed the slowed partition clock"; exit 1; } || true
	@grep -q "^FAIL  flat_timing/func/SS/hold .*-> $(FLAT_CASE_INSTANCE)/" $(FLAT_OUT)/logs/flat_func_SS.log \
	  || { echo "flat_timing missed the hold failure into $(FLAT_CASE_INSTANCE)"; exit 1; }
	{ $(call flat_session,flat,func,SS,$(FLAT_OUT)/logs/flat_missing.log,FLAT_TOP_SPEF=$(FLAT_OUT)/none.spef); } \
	  && { echo "flat_timing passed a missing SPEF"; exit 1; } || true
	@grep -q "^FAIL  flat_timing/files  missing $(FLAT_OUT)/none.spef" $(FLAT_OUT)/logs/flat_missing.log \
	  || { echo "flat_timing did not name the missing SPEF"; exit 1; }
	@echo "flat_timing failed the slowed partition clock and the missing SPEF, as it must"

.PHONY: flat-timing flat-timing-case

# ----------------------------------------------------------------------------
# Layout metrics
# ----------------------------------------------------------------------------
# Each level's final database in every mode of its sign-off configuration and at
# both corners. The top's SLVT share over the whole design takes the partition's
# cell counts from a partition session run first.
METRICS_OUT         ?= $(TIMING_OUT)/metrics
METRICS_DB_cbr_part ?= $(TIMING_PART_BUILD)/10_final.odb
METRICS_DB_cbr_top  ?= $(TIMING_TOP_BUILD)/10_final.odb
METRICS_PART_LIB    ?= $(FLAT_PART_LIB)
METRICS_PENDING     ?= $(TIMING_PENDING)
METRICS_MODES_FIRST  = $(firstword $(call toml_modes,cbr_part))
METRICS_PART_COUNTS  = $(METRICS_OUT)/cbr_part_$(METRICS_MODES_FIRST)_$(firstword $(TIMING_CORNERS)).txt

# One session: level, mode, corner, log, other settings
metrics_run = FLOW_LEVEL=$(1) FLOW_BUILD=$(call flat_level_build,$(1)) METRICS_MODE=$(2) METRICS_CORNER=$(3) \
  METRICS_DB=$(METRICS_DB_$(1)) METRICS_OUT=$(METRICS_OUT) METRICS_SDC="$(call toml_sdc,$(1),$(2))" \
  METRICS_PENDING=$(METRICS_PENDING) METRICS_PART_LIB=$(METRICS_PART_LIB) METRICS_PART_SUMMARY=$(METRICS_PART_COUNTS) $(5) \
  $(call place_route,scripts/layout_metrics.tcl,$(4))
metrics_session = $(metrics_run); session=$$?; $(call show_verdicts,$(4)); test $$session -eq 0

metrics_sessions = $(foreach mode,$(call toml_modes,$(1)),$(foreach corner,$(TIMING_CORNERS),\
  { $(call metrics_session,$(1),$(mode),$(corner),$(METRICS_OUT)/logs/$(1)_$(mode)_$(corner).log); } || status=1;))

layout-metrics-cbr_part:
	@mkdir -p $(METRICS_OUT)/logs
	@status=0; $(call metrics_sessions,cbr_part) exit $$status

layout-metrics-cbr_top:
	@mkdir -p $(METRICS_OUT)/logs
	@rm -f $(METRICS_PART_COUNTS)
	$(call metrics_run,cbr_part,$(METRICS_MODES_FIRST),$(firstword $(TIMING_CORNERS)),$(METRICS_OUT)/logs/cbr_part_counts.log) \
	  || test -s $(METRICS_PART_COUNTS)
	@status=0; $(call metrics_sessions,cbr_top) exit $$status

# The bad case swaps half of the partition's RVT and LVT cells to SLVT and sets a
# 20 ps clock-path limit, and each must fail its check. The clock slew failure must
# name that limit, since the routed tree can miss the flow's target on its own.
METRICS_CASE_OUT = $(TIMING_OUT)/metrics_case

layout-metrics-case: METRICS_OUT     = $(METRICS_CASE_OUT)
layout-metrics-case: METRICS_PENDING = /dev/null
layout-metrics-case:
	@mkdir -p $(METRICS_OUT)/logs
	{ $(call metrics_session,cbr_part,func,SS,$(METRICS_OUT)/logs/bad_layout.log,METRICS_CASE=tests/cases/bad_layout.tcl); } \
	  && { echo "layout_metrics passed the bad layout"; exit 1; } || true
	@grep -q "^FAIL  layout_metrics/cbr_part/slvt " $(METRICS_OUT)/logs/bad_layout.log \
	  || { echo "layout_metrics missed the SLVT share"; exit 1; }
	@grep -q "^FAIL  layout_metrics/cbr_part/func/SS/clock_slew .* against 20.0 ps" $(METRICS_OUT)/logs/bad_layout.log \
	  || { echo "layout_metrics missed the constraints' clock slew limit"; exit 1; }
	@echo "layout_metrics failed the SLVT share and the clock slew limit of the bad layout, as it must"

.PHONY: layout-metrics-cbr_part layout-metrics-cbr_top layout-metrics-case

# ----------------------------------------------------------------------------
# Static drop with the partitions' current spread
# ----------------------------------------------------------------------------
# Stands in for the sign-off drop analysis at the top, which loads each partition as
# one point at its centre (signoff/pending, cbr_top:ir). It takes the instance powers
# of the top's whole sign-off run and the partition's power and own drop from the
# partition's run, so both runs come first. The top's own drop is held to the top's
# limit, and the sum with the partition's own drop to both limits added.
IR_OUT          ?= $(TIMING_OUT)/ir_spread
IR_DB           ?= $(TIMING_TOP_BUILD)/10_final.odb
IR_SIGNOFF_TOP  ?= $(BUILD)/signoff/cbr_top
IR_SIGNOFF_PART ?= $(BUILD)/signoff/cbr_part
IR_PART_REPORT  ?= $(IR_SIGNOFF_PART)/report.json
IR_PENDING      ?= $(TIMING_PENDING)

ir_spread = python3 scripts/ir_spread.py --db $(IR_DB) --instances $(IR_SIGNOFF_TOP)/power/instances.tsv \
  --sources $(TIMING_TOP_BUILD)/supply_sources.toml --limits signoff/cbr_top.limits.toml \
  --part-limits signoff/cbr_part.limits.toml --tool "$(PNR_TOOL) $(PNR_OPTIONS)" $(1)

ir-spread:
	$(call ir_spread,--part-report $(IR_PART_REPORT) --out $(IR_OUT) --pending $(IR_PENDING))

# Each bar must fail alone on both nets. With the partition's own drop doubled, the
# sum goes over the whole budget while the top stays within its limit. With every
# power half as large again and the partition's own drop at a fifth, the top goes
# over its limit while the sum stays within the budget.
IR_CASE_OUT = $(TIMING_OUT)/ir_spread_case
IR_CASE_SUM = top .* met), both levels .* missed)
IR_CASE_TOP = top .* missed), both levels .* met)

# One case: name, partition drop factor, power factor, bar that must fail
ir_spread_case = python3 tests/cases/scale_part_drop.py $(IR_PART_REPORT) $(2) $(IR_CASE_OUT)/$(1)/report.json \
  && { $(call ir_spread,--part-report $(IR_CASE_OUT)/$(1)/report.json --out $(IR_CASE_OUT)/$(1) --scale $(3)) \
  > $(IR_CASE_OUT)/$(1)/verdicts.log; } \
  && { cat $(IR_CASE_OUT)/$(1)/verdicts.log; echo "ir_spread passed the $(1) case"; exit 1; } || true; \
  cat $(IR_CASE_OUT)/$(1)/verdicts.log; \
  for net in VDD VSS; do grep -q "^FAIL  ir_spread/$$net  $(4)" $(IR_CASE_OUT)/$(1)/verdicts.log \
  || { echo "ir_spread missed the $(1) case on $$net"; exit 1; }; done

ir-spread-case:
	@mkdir -p $(IR_CASE_OUT)
	@$(call ir_spread_case,sum,2.0,1.0,$(IR_CASE_SUM))
	@$(call ir_spread_case,top,0.2,1.5,$(IR_CASE_TOP))
	@echo "ir_spread failed the sum bar and the top's bar alone on both nets, as it must"

.PHONY: ir-spread ir-spread-case

# ----------------------------------------------------------------------------
# Port window report
# ----------------------------------------------------------------------------
# Setup at SS and hold at FF of the top alone on the paths from the fetch request
# inputs, with their hold buffers, against the later reference of flat timing. A report
# for the flat setup row of signoff/pending, not a check. It reads the top's parasitics
# and the figures of make flat-timing, so that runs first.
PORT_WINDOW_OUT     ?= $(FLAT_OUT)/port_window
PORT_WINDOW_PATTERN ?= fch*_req_*

port-window:
	@mkdir -p $(PORT_WINDOW_OUT)
	for corner in SS FF; do \
	  $(call flat_inputs_top,func) FLAT_STEP=top FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$(PORT_WINDOW_OUT) \
	  FLAT_PORT_WINDOW=$(PORT_WINDOW_OUT)/top_func_$$corner.tsv FLAT_PORT_PATTERN='$(PORT_WINDOW_PATTERN)' \
	  $(call place_route,scripts/flat_timing.tcl,$(PORT_WINDOW_OUT)/top_func_$$corner.log) \
	  || { tail -3 $(PORT_WINDOW_OUT)/top_func_$$corner.log; exit 1; }; \
	done
	python3 scripts/port_window.py --ss $(PORT_WINDOW_OUT)/top_func_SS.tsv --ff $(PORT_WINDOW_OUT)/top_func_FF.tsv \
	  --top-ss $(FLAT_OUT)/top_func_SS.txt --flat-ss $(FLAT_OUT)/flat_func_SS.txt | tee $(PORT_WINDOW_OUT)/report.txt

.PHONY: port-window
