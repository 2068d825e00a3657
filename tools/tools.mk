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
place_route     = $(PNR_TOOL) $(PNR_OPTIONS) -log $(2) $(1) > /dev/null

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
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions
