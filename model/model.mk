# ============================================================================
# model.mk  Protocol model checks of the message and pipeline models
# ============================================================================

# Settings
# The thread count is pinned so that state counts and times repeat. A run
# longer than MODEL_LIMIT seconds fails, since the models are sized to finish
# well inside five minutes.
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODELS        ?= cbr_messages cbr_pipeline
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

# Rule switches for a one-off run, for example MODEL_SET="CANCEL=0 COPY_WAIT=0".
# Each switch is set in every model that declares it.
MODEL_SET     ?=

.DEFAULT_GOAL := model

# ----------------------------------------------------------------------------
# One model, copied with its switches, generated, compiled and checked
# ----------------------------------------------------------------------------
define check_model
  name=$(1); base=$(MODEL_BUILD)/$$name; \
  cp model/$$name.m $$base.m; \
  for setting in $(MODEL_SET); do \
    constant=$${setting%%=*}; value=$${setting#*=}; \
    sed -i -E "s/^(  $$constant: +)[0-9]+;/\1$$value;/" $$base.m; \
  done; \
  if ! $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
       --output $$base.c $$base.m > $$base.gen.log 2>&1; then \
    echo "$$name: model does not compile, see $$base.gen.log"; exit 1; \
  fi; \
  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
  timeout $(MODEL_LIMIT) $$base > $$base.log 2>&1; status=$$?; \
  summary=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' $$base.log | tail -1); \
  states=$$(echo "$$summary" | awk '{print $$1}'); \
  seconds=$$(echo "$$summary" | sed -E 's/.* in ([0-9]+)s\./\1/'); \
  if [ $$status -eq 124 ]; then \
    echo "$$name: FAIL, no result within $(MODEL_LIMIT) s, see $$base.log"; exit 1; \
  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$base.log || [ -z "$$states" ]; then \
    grep -m 2 -E 'failed|undefined value' $$base.log; \
    echo "$$name: FAIL after $$states states, trace in $$base.log"; exit 1; \
  else \
    echo "$$name: PASS, $$states states, $$seconds s, threads $(MODEL_THREADS)$(if $(MODEL_SET), with $(MODEL_SET))"; \
  fi
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Both models run one after the other, and a failure of the first does not
# stop the second.
model:
	@mkdir -p $(MODEL_BUILD)
	@result=0; \
	for name in $(MODELS); do \
	  ( $(call check_model,$$name) ) || result=1; \
	done; \
	exit $$result

$(addprefix model-,$(MODELS)): model-%:
	@mkdir -p $(MODEL_BUILD)
	@$(call check_model,$*)

.PHONY: model $(addprefix model-,$(MODELS))
