# ==============================================================================
# rules.mk
# Physical flow stages of the top
# ==============================================================================

TOP      = $(FLOW_BUILD)/emp_top
TOP_ORFS = $(TOP)/orfs/results/asap7/emp_top/base
TOP_SDC  = constraints/emp_top.func.sdc constraints/emp_top.shift.sdc
include flow/emp_top/files.mk

# The slice's abstract and timing views join the floorplan's stamp once
# they have been written. Every top stage reads the timing views
# (flow/common/setup.tcl), and placement, the clock tree and the routes are
# timing driven, so a new slice view builds the top anew, as a build from an
# empty folder would. Before the views exist, TOP_SLICE_VIEW_DIR can name a
# stub that holds the same files.
TOP_SLICE_VIEW_DIR ?= $(FLOW_BUILD)/emp_slice/views
TOP_SLICE_LEF       = $(wildcard $(TOP_SLICE_VIEW_DIR)/emp_slice.lef)
TOP_SLICE_LIBS      = $(wildcard $(foreach corner,slow fast,$(TOP_SLICE_VIEW_DIR)/emp_slice_$(corner).lib $(TOP_SLICE_VIEW_DIR)/emp_slice_$(corner)_budget_min.lib $(TOP_SLICE_VIEW_DIR)/emp_slice_$(corner)_budget_max.lib))

# The top runs beside the slice on a shared machine, so its thread count is
# fixed here and not taken from the command line.
TOP_STAGES = $(addprefix $(TOP)/,floorplan.odb pdn.odb scan.odb global_place.odb detail_place.odb)
$(TOP_STAGES): override FLOW_THREADS := 4
$(TOP_STAGES): export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)
TOP_ROUTE_STAGES = $(addprefix $(TOP)/,cts.odb global_route.odb route.odb eco.odb eco2.odb eco3.odb eco4.odb 6_final.odb)
$(TOP_ROUTE_STAGES): override FLOW_THREADS := 6
$(TOP_ROUTE_STAGES): export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)

# Detailed routing, alone and in each ECO round, takes most of the run, and
# the top routes alone: the slice's sign-off, the only step beside it, takes
# 4 threads. On a 15-core machine at 2.0 GHz the slice's build took 6,172 s
# at 8 threads where earlier machines took 2,947 to 3,329 s (release run of
# commit 9582285), so the top's routes take 12 threads. The count stays
# fixed, so that a run repeats.
$(TOP)/route.odb $(TOP)/eco.odb $(TOP)/eco.spef $(TOP)/eco2.odb $(TOP)/eco2.spef $(TOP)/eco3.odb \
  $(TOP)/eco3.spef $(TOP)/eco4.odb: override FLOW_THREADS := 12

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
                        $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) flow/emp_top/floorplan.tcl FORCE
	$(stamp_recipe)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp $(TOP)/1_synth.v
	$(call stage_run,emp_top,flow/emp_top/floorplan.tcl,floorplan)

$(TOP)/pdn.stamp: $(TOP)/floorplan.stamp flow/common/pdn.tcl flow/emp_top/pdn.tcl FORCE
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

$(TOP)/cts.stamp: $(TOP)/detail_place.stamp flow/common/clock_tree.tcl flow/emp_top/clock_tree.tcl \
                  flow/emp_top/route_clock.tcl flow/emp_top/cts.tcl FORCE
	$(stamp_recipe)
$(TOP)/cts.odb: $(TOP)/cts.stamp $(TOP)/detail_place.odb
	$(call stage_run,emp_top,flow/emp_top/cts.tcl,cts)

$(TOP)/global_route.stamp: $(TOP)/cts.stamp flow/common/clock_tree.tcl flow/emp_slice/route_report.tcl \
                            flow/emp_top/route_clock.tcl flow/emp_top/global_route.tcl FORCE
	$(stamp_recipe)
$(TOP)/global_route.odb: $(TOP)/global_route.stamp $(TOP)/cts.odb
	$(call stage_run,emp_top,flow/emp_top/global_route.tcl,global_route)

$(TOP)/route.stamp: $(TOP)/global_route.stamp flow/common/detail_route.tcl FORCE
	$(stamp_recipe)
$(TOP)/route.odb: $(TOP)/route.stamp $(TOP)/global_route.odb
	$(call stage_run,emp_top,flow/common/detail_route.tcl,detail_route)

# Timing ECO on the routed database, ahead of fill, timed on an extraction
# made in a session of its own (extraction drops the router's patches)
$(TOP)/route.spef: export EXTRACT_STAGE = route
$(TOP)/route.spef: export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)
$(TOP)/route.spef: $(TOP)/route.odb flow/emp_slice/extract.tcl
	$(call stage_run,emp_top,flow/emp_slice/extract.tcl,extract_route)

$(TOP)/eco.stamp: $(TOP)/route.stamp $(TOP_SLICE_LIBS) flow/common/clock_tree.tcl flow/emp_slice/extract.tcl flow/emp_top/route_clock.tcl flow/emp_top/eco.tcl flow/common/eco_run.sh flow/common/eco_access.tcl FORCE
	$(stamp_recipe)
$(TOP)/eco.odb: $(TOP)/eco.stamp $(TOP)/route.odb $(TOP)/route.spef
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) OPENROAD=$(OPENROAD) \
	  bash flow/common/eco_run.sh emp_top flow/emp_top/eco.tcl eco

# A second round on the extraction of the first, for the few misses that
# the first round's own reroute leaves
$(TOP)/eco.spef: export EXTRACT_STAGE = eco
$(TOP)/eco.spef: export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)
$(TOP)/eco.spef: $(TOP)/eco.odb flow/emp_slice/extract.tcl
	$(call stage_run,emp_top,flow/emp_slice/extract.tcl,extract_eco)

$(TOP)/eco2.stamp: $(TOP)/eco.stamp flow/common/clock_tree.tcl FORCE
	$(stamp_recipe)
$(TOP)/eco2.odb: $(TOP)/eco2.stamp $(TOP)/eco.odb $(TOP)/eco.spef
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) OPENROAD=$(OPENROAD) ECO_FROM=eco ECO_STAGE=eco2 \
	  bash flow/common/eco_run.sh emp_top flow/emp_top/eco.tcl eco2

# A third round on the second's extraction, for the slew that the second
# round's own reroute leaves
$(TOP)/eco2.spef: export EXTRACT_STAGE = eco2
$(TOP)/eco2.spef: export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)
$(TOP)/eco2.spef: $(TOP)/eco2.odb flow/emp_slice/extract.tcl
	$(call stage_run,emp_top,flow/emp_slice/extract.tcl,extract_eco2)

$(TOP)/eco3.stamp: $(TOP)/eco2.stamp flow/common/clock_tree.tcl FORCE
	$(stamp_recipe)
$(TOP)/eco3.odb: $(TOP)/eco3.stamp $(TOP)/eco2.odb $(TOP)/eco2.spef
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) OPENROAD=$(OPENROAD) ECO_FROM=eco2 ECO_STAGE=eco3 \
	  bash flow/common/eco_run.sh emp_top flow/emp_top/eco.tcl eco3

# A last round on the third's extraction splits the far loads of the long
# wires that the third round's repair reads without wires
# (flow/common/eco_split.tcl)
$(TOP)/eco3.spef: export EXTRACT_STAGE = eco3
$(TOP)/eco3.spef: export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)
$(TOP)/eco3.spef: $(TOP)/eco3.odb flow/emp_slice/extract.tcl
	$(call stage_run,emp_top,flow/emp_slice/extract.tcl,extract_eco3)

$(TOP)/eco4.stamp: $(TOP)/eco3.stamp flow/common/eco_split.tcl FORCE
	$(stamp_recipe)
$(TOP)/eco4.odb: $(TOP)/eco4.stamp $(TOP)/eco3.odb $(TOP)/eco3.spef
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) OPENROAD=$(OPENROAD) ECO_FROM=eco3 ECO_STAGE=eco4 \
	  bash flow/common/eco_run.sh emp_top flow/common/eco_split.tcl eco4

$(TOP)/final.stamp: $(TOP)/eco4.stamp flow/common/final.tcl flow/common/clock_tree.tcl flow/emp_top/final.tcl FORCE
	$(stamp_recipe)
$(TOP)/6_final.odb: $(TOP)/final.stamp $(TOP)/eco4.odb
	$(call stage_run,emp_top,flow/emp_top/final.tcl,final)

# The GDS holds the slice's own GDS and the kit's cells. The register file
# has no layout in the kit, so its cell stays empty. The GDS writer reads
# the slice's GDS into the kit's cells of the same name and adds their
# shapes, which left 87 cells of run r13 with every shape twice, so the
# slice's GDS is merged again with its cells overwriting those, and the
# slice cell is then compared with the slice's own GDS.
TOP_GDS_FILES = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
                $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
                $(FLOW_BUILD)/emp_slice/6_final.gds
TOP_LEF_FILES = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef \
                $(TOP)/emp_slice.lef
$(TOP)/6_final.gds: $(TOP)/6_final.odb
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TOP)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP)/klayout.lyt \
	  --lef-files $(TOP)/klayout_tech.lef $(TOP_LEF_FILES) --reference-dir $(TOP) \
	  --map-files $(wildcard $(FLOW_HOME)/platforms/asap7/*map)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=emp_top \
	  -rd in_def=$(TOP)/6_final.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(TOP)/6_final.partial.gds -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/handoff_gds.py merge $(TOP)/6_final.partial.gds $(FLOW_BUILD)/emp_slice/6_final.gds \
	  $(TOP)/6_final.merged.gds >> $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/handoff_gds.py check $(TOP)/6_final.merged.gds $(FLOW_BUILD)/emp_slice/6_final.gds \
	  >> $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	rm $(TOP)/6_final.partial.gds
	mv $(TOP)/6_final.merged.gds $@

# Placed timing of each mode as sign-off reads its SDC
top-timing: override FLOW_THREADS := 4
top-timing: export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)
top-timing: $(TOP)/detail_place.odb
	$(call check_run,emp_top,flow/common/mode_timing.tcl,detail_place,func,0,timing_func)
	$(call check_run,emp_top,flow/common/mode_timing.tcl,detail_place,shift,0,timing_shift)

# Routed timing of each mode on the extracted parasitics
top-timing-final: override FLOW_THREADS := 4
top-timing-final: export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)
top-timing-final: export CHECK_SPEF = $(TOP)/6_final_CORNER.spef
top-timing-final: $(TOP)/6_final.odb
	$(call check_run,emp_top,flow/common/mode_timing.tcl,6_final,func,0,timing_final_func)
	$(call check_run,emp_top,flow/common/mode_timing.tcl,6_final,shift,0,timing_final_shift)

# Layout picture of the routed top for runs/
top-picture-final: $(TOP)/6_final.odb flow/common/picture.tcl
	PICTURE_ODB=$(TOP)/6_final.odb PICTURE_PNG=$(TOP)/reports/final.png PICTURE_WIDTH=3300 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/common/picture.tcl > $(TOP)/logs/picture_final.log 2>&1
	convert $(TOP)/reports/final.png -resize 1650x -colors 16 runs/emp_top_final.png

# Layout picture of the placed top for runs/. Cells are drawn only at about
# 0.25 um a pixel, so the image is made at that scale and then halved.
top-picture: $(TOP)/detail_place.odb flow/common/picture.tcl
	PICTURE_ODB=$(TOP)/detail_place.odb PICTURE_PNG=$(TOP)/reports/detail_place.png PICTURE_WIDTH=3300 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/common/picture.tcl > $(TOP)/logs/picture.log 2>&1
	convert $(TOP)/reports/detail_place.png -resize 1650x -colors 16 runs/emp_top_place.png

# Hand-off views of the routed top: its abstract and one timing view a
# corner, each corner in a session of its own
$(TOP)/views/views.done: override FLOW_THREADS := 4
$(TOP)/views/views.done: export SLICE_VIEW_DIR := $(TOP_SLICE_VIEW_DIR)
$(TOP)/views/views.done: $(TOP)/6_final.odb flow/common/abstract.tcl flow/common/timing_view.tcl
	$(call view_run,emp_top,flow/common/abstract.tcl,6_final,slow,abstract)
	$(call view_run,emp_top,flow/common/timing_view.tcl,6_final,slow,timing_view_slow,$(TOP)/6_final_CORNER.spef)
	$(call view_run,emp_top,flow/common/timing_view.tcl,6_final,fast,timing_view_fast,$(TOP)/6_final_CORNER.spef)
	date -u +%Y-%m-%dT%H:%MZ > $@

.PHONY: top-synth top-units top-floorplan top-pdn top-scan top-global-place top-place top-timing top-picture \
        top-cts top-global-route top-route top-eco top-final top-views top-timing-final top-check top-picture-final
top-synth:        $(TOP)/1_synth.v
top-units:        $(TOP)/units_stat.txt
top-floorplan:    $(TOP)/floorplan.odb
top-pdn:          $(TOP)/pdn.odb
top-scan:         $(TOP)/scan.odb
top-global-place: $(TOP)/global_place.odb
top-place:        $(TOP)/detail_place.odb
top-cts:          $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route:        $(TOP)/route.odb
top-eco:          $(TOP)/eco4.odb
top-final:        $(TOP)/6_final.odb $(TOP)/6_final.gds
top-views:        $(TOP)/views/views.done

# Floorplan, layer and scan targets held against a placed or final database
TOP_CHECK_ODB ?= $(TOP)/detail_place.odb
top-check: $(TOP_CHECK_ODB)
	CHECK_ODB=$(TOP_CHECK_ODB) $(OPENROAD) -exit -no_init -threads 4 scripts/check_floorplan_top.tcl
