# ==============================================================================
# files.mk
# Slice RTL sources
# ==============================================================================

EMP_SLICE_RTL = \
  rtl/emp_pkg.sv \
  rtl/emp_clock_gate.sv \
  rtl/emp_sram_256x128.sv \
  rtl/emp_ecc_encode.sv \
  rtl/emp_ecc_decode.sv \
  rtl/emp_bank_arbiter.sv \
  rtl/emp_bank.sv \
  rtl/emp_lane_fifo.sv \
  rtl/emp_slice_result.sv \
  rtl/emp_slice.sv
