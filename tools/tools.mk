# ============================================================================
# tools.mk  Tool commands and options of the flow
# ============================================================================

# Thread count
THREADS        := 4

# Synthesis
SYNTH_TOOL     := gatesyn
synthesize      = $(SYNTH_TOOL) tools/synth.tcl $(1) > $(2) 2>&1

# Place and route, on OpenROAD scripts
PNR_TOOL       := laypnr
PNR_OPTIONS    := -threads $(THREADS) -no_splash -no_init -exit
PNR_HOOKS      := tools/pnr_hooks.tcl
# A failing session prints the end of its log, so that a CI log shows the cause
place_route     = FLOW_TOOL_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) $(PNR_OPTIONS) -log $(2) $(1) > /dev/null \
                  || { echo "$(PNR_TOOL) $(1) failed, the end of $(2):"; tail -n 20 $(2); false; }

# Layout stream, merge and pictures, on KLayout scripts
STREAM_TOOL    := klayout
stream_layout   = $(STREAM_TOOL) -zz -r $(1) > $(2) 2>&1

# Simulation
SIM_TOOL       := poppy
simulate        = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# Equivalence
EQUIV_TOOL     := eqcheck
prove_equal     = $(EQUIV_TOOL) --config $(1)

# Versions, as each tool prints them
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(STREAM_TOOL) -v
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions

# Equivalence targets
include tools/eqcheck.mk
