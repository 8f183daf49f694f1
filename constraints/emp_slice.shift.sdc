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
set_input_delay  {*}$outside -max 2950 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min   20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[*]}]

# Functional ports stay at their functional budgets.
# Request lanes, bucket write and reset come from top registers, and
# credits and results leave from slice registers. One budget for each port
# field, as in signoff/emp_slice.toml (doc/plan.rst, section 8).
set_input_delay {*}$outside -max 500 [get_ports {lane*_req_valid}]
set_input_delay {*}$outside -min 5 [get_ports {lane*_req_valid}]
set_input_delay {*}$outside -max 515 [get_ports {lane*_req_bank*}]
set_input_delay {*}$outside -min 5 [get_ports {lane*_req_bank*}]
set_input_delay {*}$outside -max 525 [get_ports {lane*_req_key*}]
set_input_delay {*}$outside -min 5 [get_ports {lane*_req_key*}]
set_input_delay {*}$outside -max 550 [get_ports {lane*_req_row*}]
set_input_delay {*}$outside -min 5 [get_ports {lane*_req_row*}]
set_input_delay {*}$outside -max 565 [get_ports {lane*_req_tag*}]
set_input_delay {*}$outside -min 5 [get_ports {lane*_req_tag*}]
set_input_delay {*}$outside -max 515 [get_ports {wr_valid}]
set_input_delay {*}$outside -min 20 [get_ports {wr_valid}]
set_input_delay {*}$outside -max 605 [get_ports {wr_bank*}]
set_input_delay {*}$outside -min 20 [get_ports {wr_bank*}]
set_input_delay {*}$outside -max 635 [get_ports {wr_row*}]
set_input_delay {*}$outside -min 20 [get_ports {wr_row*}]
set_input_delay {*}$outside -max 620 [get_ports {wr_data*}]
set_input_delay {*}$outside -min 20 [get_ports {wr_data*}]
set_input_delay {*}$outside -max 500 [get_ports {rst_n}]
set_input_delay {*}$outside -min 5 [get_ports {rst_n}]

set_output_delay {*}$outside -max 570 [get_ports {lane*_credit}]
set_output_delay {*}$outside -min -35 [get_ports {lane*_credit}]
set_output_delay {*}$outside -max 570 [get_ports {lane*_rsp_valid}]
set_output_delay {*}$outside -min -60 [get_ports {lane*_rsp_valid}]
set_output_delay {*}$outside -max 570 [get_ports {lane*_rsp_action*}]
set_output_delay {*}$outside -min -55 [get_ports {lane*_rsp_action*}]
set_output_delay {*}$outside -max 570 [get_ports {lane*_rsp_ecc_corrected}]
set_output_delay {*}$outside -min -50 [get_ports {lane*_rsp_ecc_corrected}]
set_output_delay {*}$outside -max 570 [get_ports {lane*_rsp_ecc_error}]
set_output_delay {*}$outside -min -50 [get_ports {lane*_rsp_ecc_error}]
set_output_delay {*}$outside -max 570 [get_ports {lane*_rsp_hit}]
set_output_delay {*}$outside -min -55 [get_ports {lane*_rsp_hit}]
set_output_delay {*}$outside -max 570 [get_ports {lane*_rsp_location*}]
set_output_delay {*}$outside -min -40 [get_ports {lane*_rsp_location*}]
set_output_delay {*}$outside -max 570 [get_ports {lane*_rsp_tag*}]
set_output_delay {*}$outside -min -55 [get_ports {lane*_rsp_tag*}]
