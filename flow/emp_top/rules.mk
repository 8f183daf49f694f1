# ==============================================================================
# rules.mk
# Physical flow stages of the top
# ==============================================================================

TOP      = $(FLOW_BUILD)/emp_top
TOP_ORFS = $(TOP)/orfs/results/asap7/emp_top/base
TOP_SDC  = constraints/emp_top.func.sdc constraints/emp_top.shift.sdc
include flow/emp_top/files.mk

# The slice abstract joins the floorplan's stamp once it has been written.
# Before that, TOP_SLICE_VIEW_DIR can name a stub that holds the same files.
TOP_SLICE_VIEW_DIR ?= $(FLOW_BUILD)/emp_slice/views
TOP_SLICE_VIEWS     = $(wildcard $(TOP_SLICE_VIEW_DIR)/emp_slice.lef \
                        $(TOP_SLICE_VIEW_DIR)/emp_slice_slow.lib $(TOP_SLICE_VIEW_DIR)/emp_slice_fast.lib)

# The top runs beside the slice on a shared machine, so its thread count is
# fixed here and not taken from the command line.
TOP_STAGES = $(addprefix $(TOP)/,floorplan.odb pdn.odb scan.odb global_place.odb detail_place.odb)
$(TOP_STAGES): override FLOW_THREADS := 4
$(TOP_STAGES): export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# ORFS is run up to the Yosys netlist only: the slice is a black box, and its
# abstract is read by the floorplan.
$(TOP)/synth.stamp: $(EMP_TOP_RTL) $(EMP_SLICE_RTL) flow/emp_top/files.mk flow/emp_top/config.mk \
                    flow/emp_top/blackbox.tcl constraints/emp_top.func.sdc FORCE
	$(stamp_recipe)
$(TOP)/1_synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) clean_synth $(CURDIR)/$(TOP_ORFS)/1_2_yosys.v \
	  DESIGN_CONFIG=$(CURDIR)/flow/emp_top/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP)/orfs \
	  NUM_CORES=4 \
	  "DONT_USE_CELLS=$(FLOW_DONT_USE)" > $(TOP)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP)/logs/synth.log; exit 1; }
	cp $(TOP_ORFS)/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/emp_top/base/synth_stat.txt $(TOP)/synth_stat.txt

# Cell counts by unit come from a second run that keeps every module
$(TOP)/units_stat.txt: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) clean_synth \
	  $(CURDIR)/$(TOP)/orfs_units/results/asap7/emp_top/base/1_2_yosys.v \
	  DESIGN_CONFIG=$(CURDIR)/flow/emp_top/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP)/orfs_units \
	  NUM_CORES=4 SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  "DONT_USE_CELLS=$(FLOW_DONT_USE)" > $(TOP)/logs/synth_units.log 2>&1 \
	  || { tail -20 $(TOP)/logs/synth_units.log; exit 1; }
	cp $(TOP)/orfs_units/reports/asap7/emp_top/base/synth_stat.txt $@

# ------------------------------------------------------------------------------
# Physical stages
# ------------------------------------------------------------------------------
$(TOP)/floorplan.stamp: $(TOP)/synth.stamp $(TOP_SDC) $(COMMON_TCL) flow/common/pins.tcl \
                        $(TOP_SLICE_VIEWS) flow/emp_top/floorplan.tcl FORCE
	$(stamp_recipe)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp $(TOP)/1_synth.v
	$(call stage_run,emp_top,flow/emp_top/floorplan.tcl,floorplan)

$(TOP)/pdn.stamp: $(TOP)/floorplan.stamp flow/emp_top/pdn.tcl FORCE
	$(stamp_recipe)
$(TOP)/pdn.odb: $(TOP)/pdn.stamp $(TOP)/floorplan.odb
	$(call stage_run,emp_top,flow/emp_top/pdn.tcl,pdn)

$(TOP)/scan.stamp: $(TOP)/pdn.stamp flow/common/scan_replace.tcl FORCE
	$(stamp_recipe)
$(TOP)/scan.odb: $(TOP)/scan.stamp $(TOP)/pdn.odb
	$(call stage_run,emp_top,flow/common/scan_replace.tcl,scan)

$(TOP)/global_place.stamp: $(TOP)/scan.stamp flow/common/scan_chains.tcl \
                           flow/emp_top/global_place.tcl FORCE
	$(stamp_recipe)
$(TOP)/global_place.odb: $(TOP)/global_place.stamp $(TOP)/scan.odb
	$(call stage_run,emp_top,flow/emp_top/global_place.tcl,global_place)

$(TOP)/detail_place.stamp: $(TOP)/global_place.stamp flow/emp_top/detail_place.tcl FORCE
	$(stamp_recipe)
$(TOP)/detail_place.odb: $(TOP)/detail_place.stamp $(TOP)/global_place.odb
	$(call stage_run,emp_top,flow/emp_top/detail_place.tcl,detail_place)

# Placed timing of each mode as sign-off reads its SDC
top-timing: override FLOW_THREADS := 4
top-timing: export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)
top-timing: $(TOP)/detail_place.odb
	$(call check_run,emp_top,flow/common/mode_timing.tcl,detail_place,func,0,timing_func)
	$(call check_run,emp_top,flow/common/mode_timing.tcl,detail_place,shift,0,timing_shift)

# Layout picture of the placed top for runs/. Cells are drawn only at about
# 0.25 um a pixel, so the image is made at that scale and then halved.
top-picture: $(TOP)/detail_place.odb flow/common/picture.tcl
	PICTURE_ODB=$(TOP)/detail_place.odb PICTURE_PNG=$(TOP)/reports/detail_place.png PICTURE_WIDTH=3300 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/common/picture.tcl > $(TOP)/logs/picture.log 2>&1
	convert $(TOP)/reports/detail_place.png -resize 1650x -colors 16 runs/emp_top_place.png

.PHONY: top-synth top-units top-floorplan top-pdn top-scan top-global-place top-place top-timing top-picture
top-synth:        $(TOP)/1_synth.v
top-units:        $(TOP)/units_stat.txt
top-floorplan:    $(TOP)/floorplan.odb
top-pdn:          $(TOP)/pdn.odb
top-scan:         $(TOP)/scan.odb
top-global-place: $(TOP)/global_place.odb
top-place:        $(TOP)/detail_place.odb
