# ============================================================================
# Makefile
# Iqaluit-EMP builds, checks and hand-off views
# ============================================================================

SHELL      := /bin/bash
JOBS       ?= 8
SIGNOFF    ?= signoff
PYTHON     ?= python3
OUT        := build

.PHONY: all test ci bench mutants coverage model model-check cases four-state scan-shift flat-timing slvt-check signoff handoff clean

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
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Every level to GDS, signoff on each, then the project's own checks on the
# netlists and parasitics that signoff wrote. The slice runs first, because
# the top's check of its levels reads the slice's run.

SLICE_SIGNOFF := $(OUT)/signoff/emp_slice
TOP_SIGNOFF   := $(OUT)/signoff/emp_top

scan-shift:
	$(PYTHON) scripts/scan_shift.py --top emp_slice --chains 12 --out $(OUT)/scan_shift/emp_slice \
	  $(SLICE_SIGNOFF)/layout/final.v
	$(PYTHON) scripts/scan_shift.py --top emp_top --chains 59 --block emp_slice=12 --out $(OUT)/scan_shift/emp_top \
	  $(TOP_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/layout/final.v

flat-timing:
	$(PYTHON) scripts/flat_timing.py --slice $(SLICE_SIGNOFF) --top $(TOP_SIGNOFF) --out $(OUT)/flat

# SLVT share of each level and of the pool, on the routed netlists
slvt-check:
	$(PYTHON) scripts/check_slvt.py $(OUT)/emp_slice/6_final.v $(OUT)/emp_top/6_final.v

signoff:
	$(MAKE) slice-final slice-views top-final
	$(SIGNOFF) run signoff/emp_slice.toml -j $(JOBS) --out $(SLICE_SIGNOFF)
	$(SIGNOFF) run signoff/emp_top.toml -j $(JOBS) --out $(TOP_SIGNOFF)
	$(MAKE) flat-timing scan-shift four-state slvt-check

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Top GDS with its slices, netlists, signed-off SPEF, abstracts, Liberty by
# corner, standalone SDC by mode, slice budgets, stage pin order and the flat
# timing reports, checked, into build/handoff/LEVEL. Sign-off and flat timing
# must have run on the final databases, or the script stops.
HANDOFF := $(OUT)/handoff

handoff: slice-final slice-views top-final top-views
	bash scripts/handoff.sh --self-test $(OUT)/handoff_self_test $(OUT) $(HANDOFF)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test ci:
	bash scripts/ci.sh

clean:
	rm -rf $(OUT)/check $(OUT)/murphi
