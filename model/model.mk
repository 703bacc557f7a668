# ============================================================================
# model.mk
# Protocol models and reference model checks
# ============================================================================

MODEL_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_BUILD   := $(MODEL_ROOT)/build/model
MODEL_RUN     := $(MODEL_ROOT)/model/run_model.sh
MODEL_THREADS := 2
MODEL_LIMIT   := 300
PYTHON        ?= python3
FAULT         ?= 0

.PHONY: model model-faults model-test model-tools bench-log-check

# ----------------------------------------------------------------------------
# Murphi models, outside CI
# ----------------------------------------------------------------------------
# The checker comes from the distribution's package
model-tools:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

# FAULT=n runs broken variant n, which must be caught
model: model-tools
	$(MODEL_RUN) $(MODEL_ROOT)/model/acl_messages.m $(FAULT) $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_LIMIT)
	$(MODEL_RUN) $(MODEL_ROOT)/model/acl_pipeline.m $(FAULT) $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_LIMIT)

model-faults: model-tools
	for fault in 1 2 3 4 5; do \
	    $(MODEL_RUN) $(MODEL_ROOT)/model/acl_messages.m $$fault $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_LIMIT) || exit 1; \
	    $(MODEL_RUN) $(MODEL_ROOT)/model/acl_pipeline.m $$fault $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_LIMIT) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Reference model unit tests, in CI
# ----------------------------------------------------------------------------
model-test:
	cd $(MODEL_ROOT) && $(PYTHON) -m pytest -q tests/model

# ----------------------------------------------------------------------------
# Bench logs against the reference model, in CI
# ----------------------------------------------------------------------------
# Only the transaction lines are kept, so the checker fails on anything else
# that it cannot read in them.
bench-log-check: bench-log
	status=0; for log in $(MODEL_ROOT)/build/bench/txn/*.log; do \
	    grep '^TXN ' "$$log" > "$${log%.log}.txn" || true; \
	    $(PYTHON) $(MODEL_ROOT)/tests/model/check_log.py "$${log%.log}.txn" || status=1; \
	done; exit $$status
