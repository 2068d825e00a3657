# ============================================================================
# checks.mk  Scan shift and reset simulations, with planted faults
# ============================================================================

CHECKS_OUT ?= $(BUILD)/checks

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# The top runs with the partition's netlist under each of its four instances.
SCAN_OUT               = $(CHECKS_OUT)/scan
SCAN_NETLIST_cbr_part ?= $(BUILD)/cbr_part/10_final.v
SCAN_NETLIST_cbr_top  ?= $(BUILD)/cbr_top/10_final.v
SCAN_CHAINS_cbr_part  := 8
SCAN_CHAINS_cbr_top   := 40
SCAN_BLOCKS_cbr_top    = --block cbr_part=$(SCAN_NETLIST_cbr_part)

scan_shift = python3 scripts/scan_shift.py --top $(1) --netlist $(2) $(SCAN_BLOCKS_$(1)) --chains $(SCAN_CHAINS_$(1)) \
             --work $(3) > $(3).log 2>&1

$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	@mkdir -p $(SCAN_OUT)
	@$(call scan_shift,$*,$(SCAN_NETLIST_$*),$(SCAN_OUT)/$*); status=$$?; cat $(SCAN_OUT)/$*.log; exit $$status

# Planted faults in copies of the partition's netlist. Each must fail the structure of
# its chains and their shift in simulation, while the intact chains shift.
SCAN_FAULTS              := swap cut
SCAN_FAULT_CHAINS_swap   := 2 5
SCAN_FAULT_CHAINS_cut    := 4

$(addprefix scan-shift-case-,$(SCAN_FAULTS)): scan-shift-case-%:
	@mkdir -p $(SCAN_OUT)/cases
	python3 tests/cases/break_scan_chain.py $* cbr_part $(SCAN_NETLIST_cbr_part) $(SCAN_OUT)/cases/$*.v
	@$(call scan_shift,cbr_part,$(SCAN_OUT)/cases/$*.v,$(SCAN_OUT)/cases/$*) \
	  && { echo "scan_shift passed the $* fault"; exit 1; } || true
	@grep -h "^FAIL" $(SCAN_OUT)/cases/$*.log
	@for chain in $(SCAN_FAULT_CHAINS_$*); do \
	  grep -q "^FAIL  chain $$chain " $(SCAN_OUT)/cases/$*.log || { echo "scan_shift missed the $* fault in chain $$chain"; exit 1; }; \
	  grep "^FAIL  shift $$chain " $(SCAN_OUT)/cases/$*.log | grep -qv "not simulated" \
	    || { echo "scan_shift did not find the $* fault in the shift of chain $$chain"; exit 1; }; \
	done
	@for chain in $$(seq 0 $$(($(SCAN_CHAINS_cbr_part) - 1))); do \
	  case " $(SCAN_FAULT_CHAINS_$*) " in *" $$chain "*) continue;; esac; \
	  grep -q "^PASS  shift $$chain " $(SCAN_OUT)/cases/$*.log || { echo "scan_shift did not shift the intact chain $$chain"; exit 1; }; \
	done
	@echo "scan_shift failed the $* fault in chains $(SCAN_FAULT_CHAINS_$*), as it must"

scan-shift-case: $(addprefix scan-shift-case-,$(SCAN_FAULTS))

# ----------------------------------------------------------------------------
# Reset from an unknown start
# ----------------------------------------------------------------------------
# Each seed moves the two resets and the ring clock against each other. Each power-up
# run holds both resets from time 0 and starts the ring clock at the listed time (ns).
RESET_OUT          = $(CHECKS_OUT)/reset
RESET_SEEDS       ?= 1 2 3
RESET_RING_STARTS ?= 3 20
RESET_BENCH       := sim/reset/reset_xcheck_tb.sv scripts/reset_xcheck.py

reset-x: $(call rtl_files,cbr_top) $(RESET_BENCH)
	@mkdir -p $(RESET_OUT)
	python3 scripts/reset_xcheck.py sources --sources $(RESET_OUT)/sources.f $(call rtl_files,cbr_top)
	@status=0; for seed in $(RESET_SEEDS); do \
	  $(call simulate,$(RESET_OUT)/sources.f,reset_xcheck_tb,$$seed) > $(RESET_OUT)/seed_$$seed.log 2>&1; result=$$?; \
	  echo "seed $$seed:"; \
	  python3 scripts/reset_xcheck.py verdict --log $(RESET_OUT)/seed_$$seed.log --status $$result || status=1; \
	done; \
	for start in $(RESET_RING_STARTS); do \
	  $(call simulate,$(RESET_OUT)/sources.f,reset_xcheck_tb,1) +power_up_ring_start=$$start \
	    > $(RESET_OUT)/power_up_$$start.log 2>&1; result=$$?; \
	  echo "power-up, ring clock from $$start ns:"; \
	  python3 scripts/reset_xcheck.py verdict --log $(RESET_OUT)/power_up_$$start.log --status $$result || status=1; \
	done; exit $$status

# A copy of one register with its reset removed must leave a control output unknown
RESET_CASE_FILE     ?= rtl/top/cbr_ingress.v
RESET_CASE_REGISTER ?= held
RESET_CASE_OUT       = $(RESET_OUT)/case
RESET_CASE_COPY      = $(RESET_CASE_OUT)/$(notdir $(RESET_CASE_FILE))

reset-x-case: $(call rtl_files,cbr_top) $(RESET_BENCH) tests/cases/remove_reset.py
	@mkdir -p $(RESET_CASE_OUT)
	python3 tests/cases/remove_reset.py $(RESET_CASE_FILE) $(RESET_CASE_COPY) $(RESET_CASE_REGISTER)
	python3 scripts/reset_xcheck.py sources --sources $(RESET_CASE_OUT)/sources.f \
	  --replace $(RESET_CASE_FILE)=$(RESET_CASE_COPY) $(call rtl_files,cbr_top)
	@$(call simulate,$(RESET_CASE_OUT)/sources.f,reset_xcheck_tb,1) > $(RESET_CASE_OUT)/run.log 2>&1; result=$$?; \
	if python3 scripts/reset_xcheck.py verdict --log $(RESET_CASE_OUT)/run.log --status $$result; then \
	  echo "reset_xcheck passed the register without reset"; exit 1; fi; \
	grep -q "RESET_X FAIL .*unknown" $(RESET_CASE_OUT)/run.log || { echo "reset_xcheck failed the case, but on no unknown output"; exit 1; }; \
	echo "reset_xcheck failed the register without reset, as it must"

.PHONY: $(addprefix scan-shift-,$(LEVELS)) scan-shift-case $(addprefix scan-shift-case-,$(SCAN_FAULTS)) reset-x reset-x-case

# ----------------------------------------------------------------------------
# Partition testbench at one and two lanes
# ----------------------------------------------------------------------------
# The bench sets the partition's size from a define, which a source list of each
# run carries. A run passes only when its last line is BENCH PASS.
PART_BENCH_OUT    = $(CHECKS_OUT)/part
PART_BENCH_LANES := 1 2

bench-part: tb/cbr_part_tb.f tb/cbr_part_tb.sv $(call rtl_files,cbr_part)
	@mkdir -p $(PART_BENCH_OUT)
	@status=0; for lanes in $(PART_BENCH_LANES); do \
	  run=$(PART_BENCH_OUT)/lanes_$$lanes; \
	  printf '+define+CBR_PART_LANES=%s\n-f tb/cbr_part_tb.f\n' $$lanes > $$run.f; \
	  $(call simulate,$$run.f,cbr_part_tb,1) > $$run.log 2>&1; \
	  last=$$(tail -n 1 $$run.log); \
	  echo "LANES = $$lanes: $$last"; \
	  grep -h "gave" $$run.log; \
	  [ "$$last" = "BENCH PASS" ] || { grep -h -m 10 "^BENCH FAIL" $$run.log; status=1; }; \
	done; exit $$status

.PHONY: bench-part
