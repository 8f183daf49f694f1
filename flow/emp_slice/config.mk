# ==============================================================================
# config.mk
# Slice synthesis settings for the ORFS Makefile
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/emp_slice/files.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = emp_slice
export DESIGN_NICKNAME    = emp_slice
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(EMP_SLICE_RTL))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/emp_slice.func.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT is the base. The RVT sequential and buffer views are read only for the
# clock gate that the RTL instantiates and for the SDC's port driver.
export ASAP7_USE_VT       = LVT
export CORNER             = WC
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The stock adder map and the default ABC pass are slow at this clock, so adders
# are left to ABC's speed script. DONT_USE_CELLS is given on make's command line
# (see flow/rules.mk), because the platform overwrites it here.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
