# ==============================================================================
# emp_slice.shift.sdc
# Slice constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Shift clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has only a typical view, so its arcs carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Shift: every scan flop takes SI, and the clock gates are forced open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chains
set_input_delay  {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min   20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[*]}]

# Functional ports stay at their functional budgets
set lane_inputs [get_ports {lane*_req_* wr_* rst_n}]
set_input_delay {*}$outside -max 500 $lane_inputs
set_input_delay {*}$outside -min  20 $lane_inputs
set lane_outputs [get_ports {lane*_credit lane*_rsp_*}]
set_output_delay {*}$outside -max 500 $lane_outputs
set_output_delay {*}$outside -min   0 $lane_outputs
