# ==============================================================================
# emp_top.shift.sdc
# Top constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Shift clocks
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 25 [get_clocks mgmt_clk]
set_clock_uncertainty -hold   8 [get_clocks mgmt_clk]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------
# Every chain stays in one domain, so no shift path crosses. The functional
# crossings stay bounded as in the functional mode: the core request and the
# staged command are covered by the core's synchronizer, and have no hold
# check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# The acknowledge and the held read data are covered by the management
# side's synchronizer, and have no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Both resets are released through a synchronizer in their own domain, as in
# the functional mode, and have no hold or removal check.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has only a typical view, so its arcs carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_32x46]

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
# Chains
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# The management flops form a chain of their own, every other chain holds
# core flops
set mgmt_chain  10
set core_chains {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != $mgmt_chain} { lappend core_chains $chain }
}
set core_scan_in  [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay  {*}$core_outside -max 2000 $core_scan_in
set_input_delay  {*}$core_outside -min   30 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min    0 $core_scan_out
set_input_delay  {*}$mgmt_outside -max 2000 [get_ports "scan_in\[$mgmt_chain\]"]
set_input_delay  {*}$mgmt_outside -min   30 [get_ports "scan_in\[$mgmt_chain\]"]
set_output_delay {*}$mgmt_outside -max 2000 [get_ports "scan_out\[$mgmt_chain\]"]
set_output_delay {*}$mgmt_outside -min    0 [get_ports "scan_out\[$mgmt_chain\]"]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------
# Held at their functional budgets, so that no input is left unconstrained
set stage_inputs [get_ports {stage*_req_valid stage*_req_bucket[*] stage*_req_key[*]
  stage*_req_handle[*] stage*_rsp_ready}]
set_input_delay {*}$core_outside -max 330 $stage_inputs
set_input_delay {*}$core_outside -min   0 $stage_inputs

set stage_outputs [get_ports {stage*_req_ready stage*_rsp_valid stage*_rsp_handle[*]
  stage*_rsp_hit stage*_rsp_action[*] stage*_rsp_location[*] stage*_rsp_ecc_corrected
  stage*_rsp_ecc_error}]
set_output_delay {*}$core_outside -max 375 $stage_outputs
set_output_delay {*}$core_outside -min   0 $stage_outputs

set control_inputs [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$mgmt_outside -max 2000 $control_inputs
set_input_delay {*}$mgmt_outside -min    0 $control_inputs

set control_outputs [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$mgmt_outside -max 2000 $control_outputs
set_output_delay {*}$mgmt_outside -min    0 $control_outputs
