# ============================================================================
# Makefile
# Iqaluit-EMP builds, checks and hand-off views
# ============================================================================

SHELL      := /bin/bash
JOBS       ?= 8
SIGNOFF    ?= signoff
PYTHON     ?= python3
OUT        := build

.PHONY: all test ci bench mutants coverage model model-check cases four-state scan-shift flat-timing signoff handoff clean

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

signoff:
	$(MAKE) slice-final slice-views top-final
	$(SIGNOFF) run signoff/emp_slice.toml -j $(JOBS) --out $(SLICE_SIGNOFF)
	$(SIGNOFF) run signoff/emp_top.toml -j $(JOBS) --out $(TOP_SIGNOFF)
	$(MAKE) flat-timing scan-shift four-state

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract LEF, Liberty by corner, netlist, extracted SPEF and SDC of
# each level, from the routed databases, into build/handoff/LEVEL
HANDOFF := $(OUT)/handoff

handoff: slice-final slice-views top-final top-views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/emp_slice $(HANDOFF)/emp_top
	cp $(OUT)/emp_slice/6_final.gds $(OUT)/emp_slice/6_final.v $(HANDOFF)/emp_slice/
	cp $(OUT)/emp_slice/views/emp_slice.lef $(OUT)/emp_slice/views/emp_slice_*.lib \
	  $(OUT)/emp_slice/views/emp_slice_*.spef $(HANDOFF)/emp_slice/
	cp constraints/emp_slice.func.sdc constraints/emp_slice.shift.sdc $(HANDOFF)/emp_slice/
	cp $(OUT)/emp_top/6_final.gds $(OUT)/emp_top/6_final.v $(OUT)/emp_top/6_final_*.spef $(HANDOFF)/emp_top/
	cp $(OUT)/emp_top/views/emp_top.lef $(OUT)/emp_top/views/emp_top_*.lib $(HANDOFF)/emp_top/
	cp constraints/emp_top.func.sdc constraints/emp_top.shift.sdc $(HANDOFF)/emp_top/
	cd $(HANDOFF) && for level in emp_slice emp_top; do \
	  mv $$level/6_final.gds $$level/$$level.gds && mv $$level/6_final.v $$level/$$level.v; done
	cd $(HANDOFF)/emp_top && for corner in slow fast; do mv 6_final_$$corner.spef emp_top_$$corner.spef; done
	ls -l $(HANDOFF)/*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test ci:
	bash scripts/ci.sh

clean:
	rm -rf $(OUT)/check $(OUT)/murphi
