# ==============================================================================
# rules.mk
# Physical flow stages of slice and top
# ==============================================================================

FLOW_THREADS ?= 8
OPENROAD     ?= openroad
FLOW_BUILD   ?= build

# DFFHQx4 has no scan twin, and RVT cells stay where the RTL put them. The
# platform overwrites DONT_USE_CELLS in a design's config, so it is set here.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and not on new dates. Each stamp
# takes in the one before it, so a change restarts the flow at its own stage.
define stamp_recipe
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

FORCE:
.PHONY: FORCE

# ------------------------------------------------------------------------------
# Stage commands
# ------------------------------------------------------------------------------
# stage_run level, script, log name
define stage_run
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(2) \
	  > $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# synth_run level
define synth_run
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) clean_synth synth \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs \
	  NUM_CORES=$(FLOW_THREADS) \
	  "DONT_USE_CELLS=$(FLOW_DONT_USE)" > $(FLOW_BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/synth.log; exit 1; }
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth.v
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/synth_stat.txt
	ln -sf synth.v $(FLOW_BUILD)/$(1)/1_synth.v
endef

# view_run level, script, stage, corner, log name, SPEF (CORNER for the corner)
define view_run
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) VIEW_STAGE=$(3) FLOW_CORNERS=$(4) VIEW_SPEF=$(6) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(2) \
	  > $(FLOW_BUILD)/$(1)/logs/$(5).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(5).log; exit 1; }
endef

# check_run level, script, stage, mode, physical checks, log name
define check_run
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) \
	  CHECK_STAGE=$(3) CHECK_MODE=$(4) CHECK_PHYSICAL=$(5) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(2) \
	  > $(FLOW_BUILD)/$(1)/logs/$(6).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ci_check|$(4) )' $(FLOW_BUILD)/$(1)/logs/$(6).log; \
	  [ $$status -eq 0 ] || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(6).log; exit 1; }
endef

COMMON_TCL = flow/common/setup.tcl flow/common/reports.tcl

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------
SLICE     = $(FLOW_BUILD)/emp_slice
include flow/emp_slice/files.mk
SLICE_SDC = constraints/emp_slice.func.sdc constraints/emp_slice.shift.sdc

$(SLICE)/synth.stamp: $(EMP_SLICE_RTL) flow/emp_slice/files.mk flow/emp_slice/config.mk constraints/emp_slice.func.sdc FORCE
	$(stamp_recipe)
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call synth_run,emp_slice)

$(SLICE)/floorplan.stamp: $(SLICE)/synth.stamp $(SLICE_SDC) $(COMMON_TCL) flow/common/pins.tcl \
                          flow/emp_slice/floorplan.tcl FORCE
	$(stamp_recipe)
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp $(SLICE)/synth.v
	$(call stage_run,emp_slice,flow/emp_slice/floorplan.tcl,floorplan)

$(SLICE)/pdn.stamp: $(SLICE)/floorplan.stamp flow/common/pdn.tcl flow/emp_slice/pdn.tcl FORCE
	$(stamp_recipe)
$(SLICE)/pdn.odb: $(SLICE)/pdn.stamp $(SLICE)/floorplan.odb
	$(call stage_run,emp_slice,flow/emp_slice/pdn.tcl,pdn)

$(SLICE)/scan.stamp: $(SLICE)/pdn.stamp flow/common/scan_replace.tcl FORCE
	$(stamp_recipe)
$(SLICE)/scan.odb: $(SLICE)/scan.stamp $(SLICE)/pdn.odb
	$(call stage_run,emp_slice,flow/common/scan_replace.tcl,scan)

$(SLICE)/global_place.stamp: $(SLICE)/scan.stamp flow/common/scan_chains.tcl \
                             flow/emp_slice/global_place.tcl FORCE
	$(stamp_recipe)
$(SLICE)/global_place.odb: $(SLICE)/global_place.stamp $(SLICE)/scan.odb
	$(call stage_run,emp_slice,flow/emp_slice/global_place.tcl,global_place)

$(SLICE)/detail_place.stamp: $(SLICE)/global_place.stamp flow/emp_slice/detail_place.tcl FORCE
	$(stamp_recipe)
$(SLICE)/detail_place.odb: $(SLICE)/detail_place.stamp $(SLICE)/global_place.odb
	$(call stage_run,emp_slice,flow/emp_slice/detail_place.tcl,detail_place)

$(SLICE)/cts.stamp: $(SLICE)/detail_place.stamp flow/common/clock_tree.tcl flow/emp_slice/clock_tree.tcl \
                    flow/emp_slice/cts.tcl FORCE
	$(stamp_recipe)
$(SLICE)/cts.odb: $(SLICE)/cts.stamp $(SLICE)/detail_place.odb
	$(call stage_run,emp_slice,flow/emp_slice/cts.tcl,cts)

$(SLICE)/global_route.stamp: $(SLICE)/cts.stamp flow/common/clock_tree.tcl flow/emp_slice/route_report.tcl \
                             flow/emp_slice/global_route.tcl FORCE
	$(stamp_recipe)
$(SLICE)/global_route.odb: $(SLICE)/global_route.stamp $(SLICE)/cts.odb
	$(call stage_run,emp_slice,flow/emp_slice/global_route.tcl,global_route)

$(SLICE)/route.stamp: $(SLICE)/global_route.stamp flow/common/detail_route.tcl FORCE
	$(stamp_recipe)
$(SLICE)/route.odb: $(SLICE)/route.stamp $(SLICE)/global_route.odb
	$(call stage_run,emp_slice,flow/common/detail_route.tcl,detail_route)

# Fill, final database, netlist and SPEF, then the GDS merged with the cells'
# layouts. The SRAM has no layout in the kit, so its cell stays empty.
SLICE_GDS_FILES = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
                  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
SLICE_LEF_FILES = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# Last repairs on the routed database, before the fill, timed on its own
# extraction
$(SLICE)/route.spef: export EXTRACT_STAGE = route
$(SLICE)/route.spef: $(SLICE)/route.odb flow/emp_slice/extract.tcl
	$(call stage_run,emp_slice,flow/emp_slice/extract.tcl,extract_route)

$(SLICE)/eco.stamp: $(SLICE)/route.stamp flow/common/clock_tree.tcl flow/emp_slice/extract.tcl flow/emp_slice/eco.tcl flow/common/eco_run.sh flow/common/eco_access.tcl FORCE
	$(stamp_recipe)
$(SLICE)/eco.odb: $(SLICE)/eco.stamp $(SLICE)/route.odb $(SLICE)/route.spef
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) OPENROAD=$(OPENROAD) \
	  bash flow/common/eco_run.sh emp_slice flow/emp_slice/eco.tcl eco

# A sizing round on the extraction of the first, for the misses that the
# first round's own reroute leaves (flow/emp_slice/eco_last.tcl)
$(SLICE)/eco.spef: export EXTRACT_STAGE = eco
$(SLICE)/eco.spef: $(SLICE)/eco.odb flow/emp_slice/extract.tcl
	$(call stage_run,emp_slice,flow/emp_slice/extract.tcl,extract_eco)

$(SLICE)/eco2.stamp: $(SLICE)/eco.stamp flow/emp_slice/eco_last.tcl FORCE
	$(stamp_recipe)
$(SLICE)/eco2.odb: $(SLICE)/eco2.stamp $(SLICE)/eco.odb $(SLICE)/eco.spef
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) OPENROAD=$(OPENROAD) ECO_FROM=eco \
	  bash flow/common/eco_run.sh emp_slice flow/emp_slice/eco_last.tcl eco2

# A last round on the sizing round's extraction splits the far loads of the
# long wires that the sizing round's reroute leaves (flow/common/eco_split.tcl)
$(SLICE)/eco2.spef: export EXTRACT_STAGE = eco2
$(SLICE)/eco2.spef: $(SLICE)/eco2.odb flow/emp_slice/extract.tcl
	$(call stage_run,emp_slice,flow/emp_slice/extract.tcl,extract_eco2)

$(SLICE)/eco3.stamp: $(SLICE)/eco2.stamp flow/common/eco_split.tcl FORCE
	$(stamp_recipe)
$(SLICE)/eco3.odb: $(SLICE)/eco3.stamp $(SLICE)/eco2.odb $(SLICE)/eco2.spef
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) OPENROAD=$(OPENROAD) ECO_FROM=eco2 ECO_STAGE=eco3 \
	  bash flow/common/eco_run.sh emp_slice flow/common/eco_split.tcl eco3

$(SLICE)/final.stamp: $(SLICE)/eco3.stamp flow/common/final.tcl flow/common/clock_tree.tcl flow/emp_slice/final.tcl FORCE
	$(stamp_recipe)
$(SLICE)/6_final.odb: $(SLICE)/final.stamp $(SLICE)/eco3.odb
	$(call stage_run,emp_slice,flow/emp_slice/final.tcl,final)

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(SLICE)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(SLICE)/klayout.lyt \
	  --lef-files $(SLICE)/klayout_tech.lef $(SLICE_LEF_FILES) --reference-dir $(SLICE) \
	  --map-files $(wildcard $(FLOW_HOME)/platforms/asap7/*map)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=emp_slice \
	  -rd in_def=$(SLICE)/6_final.def -rd in_files="$(SLICE_GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(SLICE)/6_final.partial.gds -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/logs/gds.log 2>&1 || { tail -20 $(SLICE)/logs/gds.log; exit 1; }
	mv $(SLICE)/6_final.partial.gds $@

# Abstract and timing views for the top, from the final database and its
# extracted parasitics, one corner a session. The view files themselves have
# no rule, because the top's stages list them as inputs: a top build then
# reads the views as they stand and never starts the slice flow.
$(SLICE)/views.stamp: $(SLICE)/final.stamp flow/common/abstract.tcl flow/common/timing_view.tcl flow/common/view_ocv.tcl flow/common/view_budget.tcl \
                      constraints/emp_slice.func.sdc FORCE
	$(stamp_recipe)
$(SLICE)/views/views.done: $(SLICE)/views.stamp $(SLICE)/6_final.odb
	$(call view_run,emp_slice,flow/common/abstract.tcl,6_final,slow,abstract)
	$(call view_run,emp_slice,flow/common/timing_view.tcl,6_final,slow,timing_view_slow,$(SLICE)/views/emp_slice_CORNER.spef)
	$(call view_run,emp_slice,flow/common/timing_view.tcl,6_final,fast,timing_view_fast,$(SLICE)/views/emp_slice_CORNER.spef)
	$(call view_run,emp_slice,flow/common/timing_view.tcl,6_final,typical,timing_view_typical,$(SLICE)/views/emp_slice_CORNER.spef)
	date -u +%Y-%m-%dT%H:%MZ > $@

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global-place slice-place \
        slice-cts slice-global-route slice-route slice-eco slice-final slice-views slice-timing \
        slice-timing-final slice-ci slice-ci-odb slice-check slice-picture slice-picture-final
slice-synth:        $(SLICE)/synth.v
slice-floorplan:    $(SLICE)/floorplan.odb
slice-pdn:          $(SLICE)/pdn.odb
slice-scan:         $(SLICE)/scan.odb
slice-global-place: $(SLICE)/global_place.odb
slice-place:        $(SLICE)/detail_place.odb
slice-cts:          $(SLICE)/cts.odb
slice-global-route: $(SLICE)/global_route.odb
slice-route:        $(SLICE)/route.odb
slice-eco:          $(SLICE)/eco3.odb
slice-final:        $(SLICE)/6_final.odb $(SLICE)/6_final.gds
slice-views:        $(SLICE)/views/views.done

# Placed timing of each mode as sign-off reads its SDC
slice-timing: $(SLICE)/detail_place.odb
	$(call check_run,emp_slice,flow/common/mode_timing.tcl,detail_place,func,0,timing_func)
	$(call check_run,emp_slice,flow/common/mode_timing.tcl,detail_place,shift,0,timing_shift)

# Routed timing of each mode on the extracted parasitics
slice-timing-final: export CHECK_SPEF = $(SLICE)/views/emp_slice_CORNER.spef
slice-timing-final: $(SLICE)/6_final.odb
	$(call check_run,emp_slice,flow/common/mode_timing.tcl,6_final,func,0,timing_final_func)
	$(call check_run,emp_slice,flow/common/mode_timing.tcl,6_final,shift,0,timing_final_shift)

# Landing checks: the flow through global placement, then both modes'
# constraints and the macros and supplies of the placed database
slice-ci: $(SLICE)/global_place.odb
	$(call check_run,emp_slice,flow/common/ci_check.tcl,global_place,func,1,ci_func)
	$(call check_run,emp_slice,flow/common/ci_check.tcl,global_place,shift,0,ci_shift)

slice-ci-odb:
	@echo $(SLICE)/global_place.odb

# Layout picture of the placed slice for runs/
slice-picture: $(SLICE)/detail_place.odb flow/common/picture.tcl
	PICTURE_ODB=$(SLICE)/detail_place.odb PICTURE_PNG=$(SLICE)/reports/detail_place.png PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/common/picture.tcl > $(SLICE)/logs/picture.log 2>&1
	convert $(SLICE)/reports/detail_place.png -colors 16 runs/emp_slice_place.png

# Layout picture of the routed slice for runs/
slice-picture-final: $(SLICE)/6_final.odb flow/common/picture.tcl
	PICTURE_ODB=$(SLICE)/6_final.odb PICTURE_PNG=$(SLICE)/reports/final.png PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/common/picture.tcl > $(SLICE)/logs/picture_final.log 2>&1
	convert $(SLICE)/reports/final.png -colors 32 runs/emp_slice_final.png

# Floorplan and scan targets held against a placed database
SLICE_CHECK_ODB ?= $(SLICE)/global_place.odb
slice-check: $(SLICE_CHECK_ODB)
	CHECK_LEVEL=emp_slice CHECK_ODB=$(SLICE_CHECK_ODB) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl
-include flow/emp_top/rules.mk
