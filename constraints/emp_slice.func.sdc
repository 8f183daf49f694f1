# ==============================================================================
# emp_slice.func.sdc
# Slice constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 833 [get_ports clk]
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
# Scan and test mode are off in this mode. The place-and-route stages set
# flow_test_free and leave both free, so that the scan paths get hold repair.
# Both pins are static in every mode, so there only their setup is cut.
if {![info exists ::flow_test_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
# A timing model is written without drivers, because write_timing_model would
# count the clock driver into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request lanes, bucket write and reset come from top registers
set lane_inputs [get_ports {lane*_req_* wr_* rst_n}]
set_input_delay {*}$outside -max 500 $lane_inputs
set_input_delay {*}$outside -min  20 $lane_inputs

# Credits and results leave from slice registers
set lane_outputs [get_ports {lane*_credit lane*_rsp_*}]
set_output_delay {*}$outside -max 500 $lane_outputs
set_output_delay {*}$outside -min   0 $lane_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 100 $test_inputs
set_input_delay {*}$outside -min  20 $test_inputs
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]
