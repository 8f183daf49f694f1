# ==============================================================================
# files.mk
# Top RTL sources
# ==============================================================================

EMP_TOP_RTL = \
  rtl/emp_pkg.sv \
  rtl/emp_clock_gate.sv \
  rtl/emp_sync.sv \
  rtl/emp_reset_sync.sv \
  rtl/emp_reset_ctl.sv \
  rtl/emp_rf_32x46.sv \
  rtl/emp_ecc_encode.sv \
  rtl/emp_interleave.sv \
  rtl/emp_input_buffer.sv \
  rtl/emp_output_buffer.sv \
  rtl/emp_reorder.sv \
  rtl/emp_port.sv \
  rtl/emp_lane_middle.sv \
  rtl/emp_mgmt.sv \
  rtl/emp_core_ctl.sv \
  rtl/emp_top.sv
