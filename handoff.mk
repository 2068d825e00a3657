# ============================================================================
# handoff.mk  Views for chip integration, with their checks
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The final databases of both levels
HANDOFF_OUT   ?= $(BUILD)/handoff
HANDOFF_PART  ?= $(BUILD)/cbr_part
HANDOFF_TOP   ?= $(BUILD)/cbr_top
HANDOFF_VIEWS ?= $(HANDOFF_PART)/views
HANDOFF_FLAT  ?= flat-timing
HANDOFF_FLAT_OUT ?= $(FLAT_OUT)

HANDOFF_CORNERS    := SS TT FF
HANDOFF_SDC_CORNER := SS
HANDOFF_KIT_LIB     = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

# Modes and constraints of both levels, as their sign-off configurations name them,
# read once: LEVEL.MODE=FILE
HANDOFF_MODE_SDC := $(shell python3 -c 'import tomllib; print(" ".join(level + "." + mode["name"] + "=" + file \
  for level in "$(LEVELS)".split() for mode in tomllib.load(open("signoff/" + level + ".toml", "rb"))["mode"] for file in mode["sdc"]))')
HANDOFF_STEMS    := $(sort $(foreach entry,$(HANDOFF_MODE_SDC),$(firstword $(subst =, ,$(entry)))))
handoff_sdc       = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_MODE_SDC)))
handoff_modes     = $(patsubst $(1).%,%,$(filter $(1).%,$(HANDOFF_STEMS)))

handoff_build = $(if $(filter cbr_part,$(1)),$(HANDOFF_PART),$(HANDOFF_TOP))
handoff_lib   = $(HANDOFF_VIEWS)/$(PART_VIEW_SOURCE)/cbr_part_$(1).lib

# Level and corner of a SPEF stem (cbr_top_SS), level and mode of an SDC stem
# (cbr_top.func)
stem_corner = $(lastword $(subst _, ,$(1)))
stem_level  = $(patsubst %_$(call stem_corner,$(1)),%,$(1))
stem_mode   = $(subst .,,$(suffix $(1)))

# ----------------------------------------------------------------------------
# Contents
# ----------------------------------------------------------------------------
HANDOFF_GDS      = $(foreach level,$(LEVELS),$(HANDOFF_OUT)/gds/$(level).gds)
HANDOFF_LEF      = $(HANDOFF_OUT)/lef/cbr_part.lef
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/lib/cbr_part_$(corner).lib)
HANDOFF_NETLISTS = $(foreach level,$(LEVELS),$(HANDOFF_OUT)/netlist/$(level).v)
HANDOFF_SPEFS    = $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/spef/$(level)_$(corner).spef))
HANDOFF_SDCS     = $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_OUT)/sdc/$(stem).sdc)
HANDOFF_SOURCES  = $(addprefix $(HANDOFF_OUT)/constraints/,$(notdir $(foreach stem,$(HANDOFF_STEMS),$(call handoff_sdc,$(stem))) $(FLAT_EXTRA_SDC)))
HANDOFF_BUDGETS  = $(foreach mode,$(call handoff_modes,cbr_part),$(HANDOFF_OUT)/budgets/cbr_part.$(mode).txt)
HANDOFF_CHECKS   = $(HANDOFF_OUT)/checks/views.txt $(HANDOFF_OUT)/checks/gds.txt \
                   $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_OUT)/checks/$(stem).figures $(HANDOFF_OUT)/checks/$(stem).txt)
HANDOFF_TIMING   = $(HANDOFF_OUT)/timing/verdicts.txt
HANDOFF_FILES    = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) \
                   $(HANDOFF_SDCS) $(HANDOFF_SOURCES) $(HANDOFF_BUDGETS) $(HANDOFF_CHECKS) $(HANDOFF_TIMING)

# ----------------------------------------------------------------------------
# Layouts read
# ----------------------------------------------------------------------------
# Size and time of the files that each level's views come from, rewritten only when
# one of them changes. Every view depends on this list, because make's -o
# (handoff-hold) takes a held database as older than any view already made from it.
HANDOFF_INPUTS = $(foreach level,$(LEVELS),$(HANDOFF_OUT)/work/$(level).inputs)
handoff_inputs = $(addprefix $(call handoff_build,$(1))/10_final.,odb gds) \
  $(if $(filter cbr_part,$(1)),$(HANDOFF_VIEWS)/cbr_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(corner))))

$(HANDOFF_INPUTS): $(HANDOFF_OUT)/work/%.inputs: $$(call handoff_inputs,$$*) handoff-inputs
	@mkdir -p $(@D)
	@stat -c "%n %s %y" $(filter-out handoff-inputs,$^) $(addprefix $(call handoff_build,$*)/10_final.,v def) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: views of $* follow $(call handoff_build,$*)"; fi

# ----------------------------------------------------------------------------
# Views as the flow writes them
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/gds/%.gds: $$(call handoff_build,$$*)/10_final.gds $(HANDOFF_OUT)/work/%.inputs
	@mkdir -p $(@D)
	cp $< $@

# The final stage writes the netlist beside its database, with no rule of its own
$(HANDOFF_OUT)/netlist/%.v: $$(call handoff_build,$$*)/10_final.odb $(HANDOFF_OUT)/work/%.inputs
	@mkdir -p $(@D)
	cp $(<D)/10_final.v $@

$(HANDOFF_LEF): $(HANDOFF_VIEWS)/cbr_part.lef $(HANDOFF_OUT)/work/cbr_part.inputs
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/lib/cbr_part_%.lib: $$(call handoff_lib,$$*) $(HANDOFF_OUT)/work/cbr_part.inputs
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Parasitics and effective constraints
# ----------------------------------------------------------------------------
# One session: level, step, settings, log
handoff_session = FLOW_LEVEL=$(1) FLOW_BUILD=$(HANDOFF_OUT)/work/$(1) HANDOFF_STEP=$(2) $(3) \
  $(call place_route,scripts/handoff_views.tcl,$(4)); session=$$?; \
  grep -h "^PASS\|^FAIL" $(4); test $$session -eq 0 && grep -q "^PASS" $(4) && ! grep -q "^FAIL" $(4)

# Each corner's parasitics from the level's final database
$(HANDOFF_OUT)/spef/%.spef: $$(call handoff_build,$$(call stem_level,$$*))/10_final.odb \
    $(HANDOFF_OUT)/work/$$(call stem_level,$$*).inputs scripts/handoff_views.tcl
	@mkdir -p $(@D) $(HANDOFF_OUT)/logs
	@$(call handoff_session,$(call stem_level,$*),extract,HANDOFF_DB=$< HANDOFF_CORNER=$(call stem_corner,$*) \
	  HANDOFF_SPEF=$@,$(HANDOFF_OUT)/logs/extract_$*.log)

# Each mode's constraints as the timing tool reads them on the final database at the
# slow corner, with the figures that the read-back check must meet again
handoff_part_needs = $(if $(filter cbr_top,$(1)),$(HANDOFF_LEF) $(HANDOFF_OUT)/lib/cbr_part_$(HANDOFF_SDC_CORNER).lib)
handoff_part_views = HANDOFF_PART_LEF=$(HANDOFF_LEF) HANDOFF_PART_LIB=$(HANDOFF_OUT)/lib/cbr_part_%CORNER%.lib

$(HANDOFF_OUT)/sdc/%.sdc $(HANDOFF_OUT)/checks/%.figures: $$(call handoff_build,$$(basename $$*))/10_final.odb \
    $(HANDOFF_OUT)/spef/$$(basename $$*)_$(HANDOFF_SDC_CORNER).spef $$(call handoff_sdc,$$*) \
    $$(call handoff_part_needs,$$(basename $$*)) scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_OUT)/sdc $(HANDOFF_OUT)/checks $(HANDOFF_OUT)/logs
	@$(call handoff_session,$(basename $*),constraints,HANDOFF_DB=$< HANDOFF_MODE=$(call stem_mode,$*) \
	  HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC="$(call handoff_sdc,$*)" \
	  HANDOFF_OUTPUT_SDC=$(HANDOFF_OUT)/sdc/$*.sdc HANDOFF_FIGURES=$(HANDOFF_OUT)/checks/$*.figures $(handoff_part_views),\
	  $(HANDOFF_OUT)/logs/constraints_$*.log)

# Port budgets of the partition, from its effective constraints
$(HANDOFF_OUT)/budgets/cbr_part.%.txt: $(HANDOFF_OUT)/sdc/cbr_part.%.sdc $(HANDOFF_OUT)/netlist/cbr_part.v scripts/handoff_check.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_check.py budgets --netlist $(word 2,$^) --sdc $< --mode $* --out $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Verdict lines of a check go to its target, which is kept only if the check passes.
# A failed check also removes the verdicts of an earlier pass, which would otherwise
# stay in the set beside the failing views.
keep_verdicts = { $(1); } > $@.new; status=$$?; cat $@.new; \
  if [ $$status -eq 0 ]; then mv $@.new $@; else rm -f $@.new $@; false; fi

# Netlist, slow-corner parasitics and effective constraints read back give the
# database's slack, annotation and unconstrained endpoints
handoff_reread = $(call handoff_session,$(1),reread,HANDOFF_MODE=$(2) HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) \
  HANDOFF_NETLIST=$(strip $(3)) HANDOFF_SPEF=$(strip $(4)) HANDOFF_OUTPUT_SDC=$(strip $(5)) HANDOFF_FIGURES=$(strip $(6)) \
  $(handoff_part_views),$(strip $(7)))

$(HANDOFF_OUT)/checks/%.txt: $(HANDOFF_OUT)/sdc/%.sdc $(HANDOFF_OUT)/checks/%.figures $(HANDOFF_OUT)/netlist/$$(basename $$*).v \
    $(HANDOFF_OUT)/spef/$$(basename $$*)_$(HANDOFF_SDC_CORNER).spef $$(call handoff_part_needs,$$(basename $$*)) scripts/handoff_views.tcl
	@$(call keep_verdicts,$(call handoff_reread,$(basename $*),$(call stem_mode,$*),$(word 3,$^),$(word 4,$^),$<,$(word 2,$^),\
	  $(HANDOFF_OUT)/logs/reread_$*.log))

# Abstract, timing views, parasitics and their corners against the netlist and layout
handoff_views_check = python3 scripts/handoff_check.py views --netlist $(1) --lef $(2) --layout $(HANDOFF_PART)/10_final.def \
  --lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(strip $(3))/cbr_part_$(corner).lib) \
  --kit-lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call HANDOFF_KIT_LIB,$(corner))) \
  --spef $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level):$(corner)=$(strip $(4))/$(level)_$(corner).spef)) \
  --corners $(HANDOFF_CORNERS) --levels $(LEVELS)

$(HANDOFF_OUT)/checks/views.txt: $(HANDOFF_OUT)/netlist/cbr_part.v $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
    $(HANDOFF_PART)/10_final.odb scripts/handoff_check.py
	@mkdir -p $(@D)
	@$(call keep_verdicts,$(call handoff_views_check,$<,$(HANDOFF_LEF),$(HANDOFF_OUT)/lib,$(HANDOFF_OUT)/spef))

# Both GDS: outlines, the top's placements of the partition and its layout there
handoff_gds_check = HANDOFF_PART_GDS=$(strip $(1)) HANDOFF_TOP_GDS=$(strip $(2)) HANDOFF_PART_LEF=$(HANDOFF_LEF) \
  HANDOFF_TOP_DEF=$(HANDOFF_TOP)/10_final.def $(call stream_layout,scripts/handoff_gds.py,$(strip $(3))); \
  session=$$?; grep -h "^PASS\|^FAIL" $(strip $(3)); test $$session -eq 0 && grep -q "^handoff gds: all checks passed" $(strip $(3))

$(HANDOFF_OUT)/checks/gds.txt: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_TOP)/10_final.odb scripts/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_OUT)/logs
	@$(call keep_verdicts,$(call handoff_gds_check,$(word 1,$^),$(word 2,$^),$(HANDOFF_OUT)/logs/gds.log))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The reports of this run are copied, and the run's verdicts listed. The line with
# the sub-make runs under make -n too, so it makes its own folder.
HANDOFF_FLAT_NEEDS = $(foreach level,$(LEVELS),$(call handoff_build,$(level))/10_final.odb) \
                     $(HANDOFF_VIEWS)/cbr_part.lef $(foreach corner,$(TIMING_CORNERS),$(call handoff_lib,$(corner))) \
                     $(foreach stem,$(HANDOFF_STEMS),$(call handoff_sdc,$(stem))) $(FLAT_EXTRA_SDC) \
                     $(HANDOFF_INPUTS) scripts/flat_timing.tcl

$(HANDOFF_TIMING): $(HANDOFF_FLAT_NEEDS)
	@mkdir -p $(@D)/flat $(HANDOFF_OUT)/logs
	@touch $(HANDOFF_OUT)/logs/flat_timing.start
	@mkdir -p $(HANDOFF_OUT)/logs; $(MAKE) --no-print-directory $(HANDOFF_FLAT) > $(HANDOFF_OUT)/logs/flat_timing.log 2>&1; \
	  echo $$? > $(HANDOFF_OUT)/logs/flat_timing.status
	@status=$$(cat $(HANDOFF_OUT)/logs/flat_timing.status); rm -f $(@D)/flat/*; \
	  find $(HANDOFF_FLAT_OUT) -maxdepth 1 -newer $(HANDOFF_OUT)/logs/flat_timing.start \
	    \( -name "*.txt" -o -name "*.rpt" -o -name "*.compare" \) -exec cp {} $(@D)/flat/ \; ; \
	  grep -h "^PASS\|^FAIL\|^OPEN" $(HANDOFF_FLAT_OUT)/logs/*.log | sort > $@.new; cat $@.new; \
	  for mode in $(call handoff_modes,cbr_top); do for corner in $(TIMING_CORNERS); do for kind in txt rpt compare; do \
	    test -s $(@D)/flat/flat_$${mode}_$${corner}.$$kind \
	      || { echo "FAIL  handoff/timing  no flat_$${mode}_$${corner}.$$kind from this run"; status=1; }; \
	  done; done; done; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else rm -f $@.new; tail -5 $(HANDOFF_OUT)/logs/flat_timing.log; false; fi

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_check.py
	@test -n "$(HANDOFF_STEMS)" || { echo "FAIL  handoff/modes  no modes read from the sign-off configurations"; exit 1; }
	@python3 scripts/handoff_check.py manifest --root $(HANDOFF_OUT) --out $@ --tree timing $(HANDOFF_FILES)

handoff: $(HANDOFF_OUT)/manifest.tsv
	@echo "hand-off views in $(HANDOFF_OUT), listed with sizes and digests in $<"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Copies of the hand-off with faults, each of which its check must fail: an abstract
# without one pin, the slow timing view under the typical name, a changed capacitance
# in the typical parasitics, constraints without output delays, and a top with one
# placement of the partition deleted.
HANDOFF_CASE = $(HANDOFF_OUT)/case
HANDOFF_CASE_VIEWS = lef/pins lib/TT/conditions lib/corners spef/cbr_part/corners

# A check that must fail: check, log, then the verdict keys that must fail
handoff_must_fail = log=$(strip $(2)); { $(1); } > $$log 2>&1 && { cat $$log; echo "$$log: the check passed the planted faults"; exit 1; }; \
  grep -h "^FAIL" $$log; for key in $(3); do \
    grep -q "^FAIL  handoff/$$key " $$log || { echo "$$log: no failure of $$key"; exit 1; }; \
  done

handoff-case: $(HANDOFF_OUT)/manifest.tsv tests/cases/bad_handoff.py handoff-inputs-case
	@mkdir -p $(HANDOFF_CASE)/logs
	BAD_STEP=views BAD_FROM=$(HANDOFF_OUT) BAD_TO=$(HANDOFF_CASE) python3 tests/cases/bad_handoff.py
	@$(call handoff_must_fail,$(call handoff_views_check,$(HANDOFF_OUT)/netlist/cbr_part.v,$(HANDOFF_CASE)/lef/cbr_part.lef,\
	  $(HANDOFF_CASE)/lib,$(HANDOFF_CASE)/spef),$(HANDOFF_CASE)/logs/views.log,$(HANDOFF_CASE_VIEWS))
	BAD_STEP=sdc BAD_FROM=$(HANDOFF_OUT) BAD_TO=$(HANDOFF_CASE) python3 tests/cases/bad_handoff.py
	@$(call handoff_must_fail,python3 scripts/handoff_check.py budgets --netlist $(HANDOFF_OUT)/netlist/cbr_part.v \
	  --sdc $(HANDOFF_CASE)/sdc/cbr_part.func.sdc --mode func --out $(HANDOFF_CASE)/budgets.txt,$(HANDOFF_CASE)/logs/budgets.log,\
	  budgets/cbr_part/func/ports)
	@$(call handoff_must_fail,$(call handoff_reread,cbr_part,func,$(HANDOFF_OUT)/netlist/cbr_part.v,\
	  $(HANDOFF_OUT)/spef/cbr_part_$(HANDOFF_SDC_CORNER).spef,$(HANDOFF_CASE)/sdc/cbr_part.func.sdc,\
	  $(HANDOFF_OUT)/checks/cbr_part.func.figures,$(HANDOFF_CASE)/logs/reread_session.log),$(HANDOFF_CASE)/logs/reread.log,\
	  cbr_part/func/$(HANDOFF_SDC_CORNER)/unconstrained)
	BAD_STEP=gds BAD_FROM=$(HANDOFF_OUT) BAD_TO=$(HANDOFF_CASE) $(call stream_layout,tests/cases/bad_handoff.py,$(HANDOFF_CASE)/logs/bad_gds.log) \
	  || { cat $(HANDOFF_CASE)/logs/bad_gds.log; false; }
	@$(call handoff_must_fail,$(call handoff_gds_check,$(HANDOFF_CASE)/gds/cbr_part.gds,$(HANDOFF_CASE)/gds/cbr_top.gds,\
	  $(HANDOFF_CASE)/logs/gds_session.log),$(HANDOFF_CASE)/logs/gds.log,gds/cbr_top/placements)
	@rm -f $(HANDOFF_CASE)/gds/cbr_top.gds
	@echo "the hand-off checks failed every planted fault, as they must"

# A netlist of an earlier layout, with the list of the files that it came from, must
# be copied again under the hold
handoff-inputs-case:
	@test -s $(HANDOFF_OUT)/work/cbr_part.inputs || { echo "no $(HANDOFF_OUT)/work/cbr_part.inputs: make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_CASE)/held && mkdir -p $(HANDOFF_CASE)/held/netlist $(HANDOFF_CASE)/held/work $(HANDOFF_CASE)/logs
	@echo "module cbr_part; endmodule" > $(HANDOFF_CASE)/held/netlist/cbr_part.v
	@sed '1s/ [^ ]*$$/ +0100/' $(HANDOFF_OUT)/work/cbr_part.inputs > $(HANDOFF_CASE)/held/work/cbr_part.inputs
	@$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_HELD)) HANDOFF_OUT=$(HANDOFF_CASE)/held \
	  $(HANDOFF_CASE)/held/netlist/cbr_part.v > $(HANDOFF_CASE)/logs/held.log 2>&1 || { cat $(HANDOFF_CASE)/logs/held.log; exit 1; }
	@cmp -s $(HANDOFF_CASE)/held/netlist/cbr_part.v $(HANDOFF_PART)/10_final.v \
	  || { echo "the hand-off kept the netlist of an earlier layout under the hold"; exit 1; }
	@echo "the hand-off copied the netlist again once its layout had changed, under the hold, as it must"

# Options that keep make from rebuilding the layouts that stand: make handoff $(make -s handoff-hold)
HANDOFF_HELD = $(wildcard $(foreach build,$(BUILD)/cbr_part $(BUILD)/cbr_top,\
                 $(build)/*.odb $(build)/*.v $(build)/*.gds $(build)/reports/*.png $(build)/views/*.lef $(build)/views/*/*.lib))

handoff-hold:
	@echo $(addprefix -o ,$(HANDOFF_HELD))

.PHONY: handoff handoff-case handoff-hold handoff-inputs handoff-inputs-case
