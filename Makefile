# ============================================================================
# Makefile
# Iqaluit-EMP builds, checks and hand-off views
# ============================================================================

SHELL      := /bin/bash
JOBS       ?= 8
SIGNOFF    ?= signoff
PYTHON     ?= python3
OUT        := build

.PHONY: all test ci bench mutants coverage model model-check cases four-state early signoff clean

all: test

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/emp_top.toml --only lock,design,bench -j $(JOBS) --out $(OUT)/check/bench

mutants:
	$(SIGNOFF) run signoff/emp_top.toml --only mutants -j $(JOBS) --out $(OUT)/check/mutants

coverage:
	$(SIGNOFF) run signoff/emp_top.toml --only coverage -j $(JOBS) --out $(OUT)/check/coverage

model-check:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py tests/cases

model:
	bash model/murphi/run.sh $(OUT)/murphi

four-state:
	bash scripts/four_state.sh

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

-include flow/rules.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test ci:
	bash scripts/ci.sh

clean:
	rm -rf $(OUT)/check $(OUT)/murphi
