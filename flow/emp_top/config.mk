# ==============================================================================
# config.mk
# Top synthesis settings for the ORFS Makefile
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/emp_top/files.mk
include $(PROJECT_ROOT)/flow/emp_slice/files.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The slice is hardened on its own and kept here as a black box. Its sources
# are read only for its ports, and the SRAM view lets them elaborate.
export PLATFORM               = asap7
export DESIGN_NAME            = emp_top
export DESIGN_NICKNAME        = emp_top
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(addprefix $(PROJECT_ROOT)/,$(EMP_TOP_RTL) \
                                  $(filter-out $(EMP_TOP_RTL),$(EMP_SLICE_RTL)))
export SYNTH_BLACKBOXES       = emp_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/emp_top/blackbox.tcl
export SDC_FILE               = $(PROJECT_ROOT)/constraints/emp_top.func.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT is the base. The RVT sequential and buffer views are read only for the
# clock gate that the RTL instantiates and for the SDC's port driver.
export ASAP7_USE_VT       = LVT
export CORNER             = WC
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# As in the slice: adders are left to ABC's speed script, and DONT_USE_CELLS
# comes from make's command line because the platform overwrites it here.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
