# ============================================================================
# ci.mk  Continuous integration and model checking targets
# ============================================================================

CI_OUT      = $(BUILD)/ci
CI_JOBS    ?= 4
CI_CHECKS  ?= lock,design,bench,mutants,coverage

# ----------------------------------------------------------------------------
# Function at both levels
# ----------------------------------------------------------------------------
# Each level gets its own output folder, since a run empties its folder first.
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/function_$* \
	  > $(CI_OUT)/function_$*.log 2>&1; status=$$?; cat $(CI_OUT)/function_$*.log; exit $$status

# ----------------------------------------------------------------------------
# Layout at both levels
# ----------------------------------------------------------------------------
# The gate reads the overflow of global route, and slack on extracted wires, router
# violations and clock slew of the final stage. Global route may go on with overflow
# in CI, so that the gate reports it against signoff/pending instead of the flow
# stopping there.
CI_OVERFLOW_LIMIT  ?= 100

FINAL_FIGURES = setup,hold,violations,clock_slew,port_buffers

$(addprefix ci-gate-,$(LEVELS)): ci-gate-%:
	python3 scripts/stage_gate.py --figures=overflow $* 8_global_route $(BUILD)/$*/reports/8_global_route.rpt signoff/pending; \
	global=$$?; python3 scripts/stage_gate.py --figures=$(FINAL_FIGURES) $* 10_final $(BUILD)/$*/reports/10_final.rpt \
	  signoff/pending; \
	final=$$?; test $$global -eq 0 -a $$final -eq 0

# Routed levels: legal macros, connected supplies and fully routed nets, by the
# sign-off command's own checks, each level in a folder of its own. At the top the
# routing check took over 20 minutes (run T-S), so CI leaves it to the whole run and
# holds the top's router violations and opens to the stage gate.
CI_ROUTED_CHECKS_cbr_part ?= macros,grid,routing
CI_ROUTED_CHECKS_cbr_top  ?= macros,grid

$(addprefix ci-routed-,$(LEVELS)): ci-routed-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --only $(CI_ROUTED_CHECKS_$*) -j $(CI_JOBS) --out $(CI_OUT)/routed_$* \
	  > $(CI_OUT)/routed_$*.log 2>&1; status=$$?; cat $(CI_OUT)/routed_$*.log; exit $$status

# The gate must fail a report with negative slack and overflow, and a final report
# whose only miss is a port without a buffer
ci-gate-case:
	@mkdir -p $(CI_OUT)
	python3 scripts/stage_gate.py cbr_top 8_global_route tests/cases/bad_stage.rpt /dev/null \
	  && { echo "stage_gate passed a failing report"; exit 1; } || true
	python3 scripts/stage_gate.py --figures=$(FINAL_FIGURES) cbr_top 10_final tests/cases/bad_ports.rpt /dev/null \
	  | tee $(CI_OUT)/bad_ports.log; grep -q "^FAIL  flow/cbr_top/10_final/port_buffers" $(CI_OUT)/bad_ports.log \
	  || { echo "stage_gate passed a port without a buffer"; exit 1; }
	@echo "stage_gate failed the bad reports, as it must"

# An equivalence check that fails or ends undecided fails CI, unless signoff/pending
# lists it under equivalence/LEVEL with its reason. A listed check that passes fails too,
# so that the row is removed.
$(addprefix ci-equivalence-,$(LEVELS)): ci-equivalence-%:
	@listed=$$(grep -c "^equivalence/$* " signoff/pending 2>/dev/null || true); \
	if $(MAKE) equivalence-$*; then \
	  if [ "$$listed" != "0" ] && [ -n "$$listed" ]; then echo "FAIL  equivalence/$*: passes but is listed in signoff/pending, remove the row"; exit 1; fi; \
	  echo "PASS  equivalence/$*"; \
	elif [ "$$listed" != "0" ] && [ -n "$$listed" ]; then \
	  echo "OPEN  equivalence/$*: not proved, listed in signoff/pending"; \
	else \
	  echo "FAIL  equivalence/$*"; exit 1; \
	fi

ci-layout-checks:
	$(MAKE) -k -j 3 ci-gate-cbr_part ci-gate-cbr_top ci-gate-case \
	  early-cbr_part early-cbr_top \
	  check-floorplan-cbr_part check-floorplan-cbr_top check-floorplan-case \
	  ci-routed-cbr_part ci-routed-cbr_top \
	  scan-shift-cbr_part scan-shift-cbr_top scan-shift-case \
	  reset-x reset-x-case layout-metrics-case; layout=$$?; \
	$(MAKE) -k ci-equivalence-cbr_part ci-equivalence-cbr_top equivalence-case; equivalence=$$?; \
	test $$layout -eq 0 -a $$equivalence -eq 0

# ----------------------------------------------------------------------------
# Everything that CI runs
# ----------------------------------------------------------------------------
# The top's sign-off configuration reads the supply feed points that the power grid
# stage writes, so the top's grid stands before the function checks start. The flow
# then runs to GDS at both levels beside them and the partition's own testbench, and
# the layout checks follow the flow.
ci:
	$(MAKE) pdn-cbr_top
	$(MAKE) -k -j 3 ci-function-cbr_part ci-function-cbr_top ci-layout bench-part

ci-layout:
	$(MAKE) route OVERFLOW_LIMIT=$(CI_OVERFLOW_LIMIT)
	$(MAKE) ci-layout-checks

# ----------------------------------------------------------------------------
# Sign-off of every level, outside CI
# ----------------------------------------------------------------------------
# Both levels are rebuilt to GDS, and the partition is signed off before the top,
# whose levels check reads the partition's report. Each whole run records its figures
# in runs/signoff.csv. The project's own checks follow on the routed levels, and the
# hand-off set is built and checked. Global route goes on with overflow as in CI, and
# a failing verdict of one step does not stop the next.
SIGNOFF_JOBS ?= 4

signoff:
	$(MAKE) clean
	$(MAKE) route OVERFLOW_LIMIT=$(CI_OVERFLOW_LIMIT)
	signoff run signoff/cbr_part.toml -j $(SIGNOFF_JOBS) --record; part=$$?; \
	signoff run signoff/cbr_top.toml -j $(SIGNOFF_JOBS) --record; top=$$?; \
	$(MAKE) -k flat-timing layout-metrics-cbr_part layout-metrics-cbr_top \
	  scan-shift-cbr_part scan-shift-cbr_top reset-x bench-part ir-spread; own=$$?; \
	$(MAKE) handoff; handoff=$$?; \
	test $$part -eq 0 -a $$top -eq 0 -a $$own -eq 0 -a $$handoff -eq 0

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -f model/model.mk

.PHONY: ci ci-layout ci-layout-checks $(addprefix ci-routed-,$(LEVELS)) ci-gate-case model signoff $(addprefix ci-equivalence-,$(LEVELS)) $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-gate-,$(LEVELS))
