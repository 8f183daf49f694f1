# ============================================================================
# Makefile
# Iqaluit-EMP builds, checks and hand-off views
# ============================================================================

SHELL      := /bin/bash
JOBS       ?= 8
SIGNOFF    ?= signoff
PYTHON     ?= python3
OUT        := build

.PHONY: all test ci bench mutants coverage model model-check cases four-state scan-shift flat-timing slice-capacity slvt-check ir-spec signoff release handoff clean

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
SLICE_BUILD   := $(OUT)/emp_slice
TOP_SIGNOFF   := $(OUT)/signoff/emp_top

scan-shift:
	$(PYTHON) scripts/scan_shift.py --top emp_slice --chains 12 --out $(OUT)/scan_shift/emp_slice \
	  $(SLICE_SIGNOFF)/layout/final.v
	$(PYTHON) scripts/scan_shift.py --top emp_top --chains 59 --block emp_slice=12 --out $(OUT)/scan_shift/emp_top \
	  $(TOP_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/layout/final.v

flat-timing:
	$(PYTHON) scripts/flat_timing.py --slice $(SLICE_SIGNOFF) --top $(TOP_SIGNOFF) --out $(OUT)/flat

# What the slice can take at each port (delay 0 from the SDC's reference),
# field by field against the flat figures: a budget fits where the room is
# not negative
CAPACITY := $(OUT)/capacity
slice-capacity:
	@mkdir -p $(CAPACITY)
	for mode in func shift; do for corner in slow fast; do \
	  LEVEL=emp_slice BUILD_DIR=$(SLICE_BUILD) FLOW_THREADS=2 FLOW_CORNERS=$$corner CAPACITY_MODE=$$mode \
	    CAPACITY_OUT=$(CAPACITY)/capacity_$${mode}_$$corner.tsv \
	    openroad -exit -no_init -threads 2 scripts/slice_capacity.tcl > $(CAPACITY)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(CAPACITY)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/slice_capacity.py --capacity $(CAPACITY) --flat $(OUT)/flat --out $(CAPACITY)/capacity.rst

# SLVT share of each level and of the pool, on the routed netlists
slvt-check:
	$(PYTHON) scripts/check_slvt.py $(OUT)/emp_slice/6_final.v $(OUT)/emp_top/6_final.v

# Static drop of the top with each register file at the requirements' 0.5 mW
# and each slice at its sign-off power (sign-off adds its macro figure to the
# register files' own Liberty power)
ir-spec:
	IR_ODB=$(OUT)/emp_top/6_final.odb IR_SPEF=$(OUT)/emp_top/6_final_slow.spef BUILD_DIR=$(OUT)/emp_top \
	  IR_SLICE_REPORT=$(SLICE_SIGNOFF)/report.json \
	  openroad -exit -no_init -threads 4 scripts/ir_spec.tcl

signoff:
	JOBS=$(JOBS) bash scripts/signoff_all.sh

release:
	JOBS=$(JOBS) bash scripts/signoff_all.sh --release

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
