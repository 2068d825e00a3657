# ============================================================================
# eqcheck.mk  Equivalence of the layout netlist with the RTL
# ============================================================================

# Stage, threads and budget. The stage is the last one that the level's flow reached,
# unless EQ_STAGE names one.
EQ_STAGES    := 6_detail_place 7_cts 8_global_route 9_detail_route 9_eco 9_reroute 9_balance 10_final
eq_stage      = $(or $(EQ_STAGE),$(basename $(notdir $(lastword $(wildcard $(foreach stage,$(EQ_STAGES),$(BUILD)/$(1)/$(stage).odb))))),6_detail_place)
EQ_THREADS   ?= 3
EQ_BUDGET_S  ?= 1200
EQ_LEVELS    := cbr_part cbr_top cbr_part_eco

# Top module, sources and flow constraints of a level, unless the level names its own
# (an ECO's build folder holds the patched copy of a level's RTL)
eq_top       = $(or $(EQ_TOP_$(1)),$(1))
eq_files     = $(or $(EQ_FILES_$(1)),$(call rtl_files,$(1)))
eq_sdc       = $(or $(EQ_SDC_$(1)),$(call flow_sdc,$(1)))

# Clocks of each level
EQ_CLOCKS_cbr_part     := clk
EQ_CLOCKS_cbr_top      := clk ring_clk
EQ_CLOCKS_cbr_part_eco := clk

# The scan chains drive these outputs in the layout only, and the RTL ties them low
EQ_REMOVE_PORTS := scan_out

# Open values of the RTL
# The top's ingress (seven entries, three-bit pointers) and the partition's lane
# scheduler (three entries, two-bit pointers) read past the end of their arrays from a
# power-up at the unused pointer value. The RTL gives x there and the netlist a value of
# its own, as the reference's findings say, so an x of the RTL takes any value.
EQ_GOLDEN_X := dont_care

# Slow-corner libraries, as synth.tcl reads them
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS    = $(foreach vt,L R SL,\
               $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
               $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
             $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x28,$(EQ_LIB_DIR)/$(macro).lib)

# Commands
eq_comma   := ,
eq_space   := $(subst ,, )
eq_list     = [$(subst $(eq_space),$(eq_comma) ,$(strip $(patsubst %,'%',$(1))))]
eq_netlist  = $(PNR_TOOL) -threads $(EQ_THREADS) -no_splash -no_init -exit -log $(1) tools/eqcheck_netlist.tcl > /dev/null

# ----------------------------------------------------------------------------
# Inputs of one check
# ----------------------------------------------------------------------------
# $(1) is the level and $(2) the run folder. The checker refuses paths through a
# symbolic link and inputs in its own folder, so it runs in the real build folder with
# its inputs in in/. The netlist of the stage goes to in/layout.v. The stages of a
# second synthesis, which differs from the flow's only by writing them, guide the search;
# it gives the flow's netlist byte for byte where sources and partition views are as
# the flow read them, and a note says when they are not. The stage netlists name the
# black boxes without declaring them, and the checker refuses a hint with an undefined
# module, so each stage netlist gets the boxes' declarations appended.
define eq_prepare
	@test -d "$(realpath $(BUILD))" || { echo "$@: no build folder $(BUILD)"; exit 1; }
	@test -f $(BUILD)/$(1)/$(call eq_stage,$(1)).odb || { echo "$@: no $(BUILD)/$(1)/$(call eq_stage,$(1)).odb, run the flow to that stage first"; exit 1; }
	@echo "$@: netlist of $(BUILD)/$(1)/$(call eq_stage,$(1)).odb"
	rm -rf $(2)
	mkdir -p $(2)/in $(2)/synth/reports

	EQ_DATABASE=$(BUILD)/$(1)/$(call eq_stage,$(1)).odb EQ_NETLIST=$(2)/in/layout.v EQ_REMOVE_PORTS="$(EQ_REMOVE_PORTS)" \
	$(call eq_netlist,$(2)/netlist.log)

	$(SYNTH_TOOL) ref --top $(call eq_top,$(1)) --language 1364-2005 --threads $(EQ_THREADS) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(call eq_files,$(1)) > $(2)/ref.log 2>&1

	SYNTH_TOP=$(call eq_top,$(1)) SYNTH_NETLIST=$(2)/synth/1_synth.v SYNTH_REPORTS=$(2)/synth/reports SYNTH_THREADS=$(EQ_THREADS) \
	SYNTH_FILES="$(call eq_files,$(1))" SYNTH_SDC="$(call eq_sdc,$(1))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" SYNTH_EXTRA_LIBS="$(SYNTH_EXTRA_LIBS_$(1))" SYNTH_STAGES=$(2)/in/stages \
	$(call synthesize,,$(2)/synth/synth.log)
	$(if $(SYNTH_BLACKBOXES_$(1)),for stage in $(2)/in/stages/*.v; do cat $(2)/in/ref.v.boxes >> $$stage; done)
	@cmp -s $(2)/synth/1_synth.v $(BUILD)/$(1)/1_synth.v || \
	  echo "$@: note: synthesis of the present sources differs from $(BUILD)/$(1)/1_synth.v, so the layout may be older than the RTL"

	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(call eq_top,$(1))'"; \
	   echo "verilog_design2_top: '$(call eq_top,$(1))'"; \
	   echo "liberty_files: $(call eq_list,$(EQ_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: $(EQ_GOLDEN_X)"; \
	   echo "coarse_cells: true"; \
	   echo "no_guess: true"; \
	   echo "clock: $(call eq_list,$(EQ_CLOCKS_$(1)))"; \
	   $(if $(word 2,$(EQ_CLOCKS_$(1))),echo "control_rule: off";) \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(EQ_THREADS)"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; \
	 } > $(2)/job.yaml
endef

# Only exit 0 is a pass; 1 is a difference, 2 no answer, 3 to 5 a refused input or job.
define eq_run
	cd $(1) && $(call prove_equal,job.yaml) > run.log 2>&1; status=$$?; \
	grep -h "Verdict" $(1)/run.log || tail -5 $(1)/run.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Checks by level
# ----------------------------------------------------------------------------
# The partition is a black box at the top, where it is compared at its pins like the
# SRAM macros. Clocks of several domains need the control rule off, so crossings and
# glitches on clocks stay unchecked at the top.
$(addprefix eqcheck-,$(EQ_LEVELS)): eqcheck-%:
	$(call eq_prepare,$*,$(realpath $(BUILD))/$*/eqcheck)
	mv $(realpath $(BUILD))/$*/eqcheck/in/layout.v $(realpath $(BUILD))/$*/eqcheck/in/net.v
	$(call eq_run,$(realpath $(BUILD))/$*/eqcheck)

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The partition's netlist with one gate's inputs swapped must end as a difference (exit
# 1); a pass, no answer or a refusal fails the case.
EQ_CASE_DIR = $(realpath $(BUILD))/cases/eqcheck

eqcheck-case:
	@mkdir -p $(BUILD)/cases
	$(call eq_prepare,cbr_part,$(EQ_CASE_DIR))
	python3 tests/cases/swap_gate_inputs.py $(EQ_CASE_DIR)/in/layout.v $(EQ_CASE_DIR)/in/net.v
	@cd $(EQ_CASE_DIR) && $(call prove_equal,job.yaml) > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log || tail -5 run.log; \
	if [ $$status -eq 1 ]; then echo "$@: the check found the planted fault, as it must"; \
	else echo "$@: the check ended with exit $$status on the planted fault, where it must end with 1"; exit 1; fi

.PHONY: $(addprefix eqcheck-,$(EQ_LEVELS)) eqcheck-case

# Names that the project's make files use
$(addprefix equivalence-,$(EQ_LEVELS)): equivalence-%: eqcheck-%
equivalence-case: eqcheck-case

.PHONY: $(addprefix equivalence-,$(EQ_LEVELS)) equivalence-case
