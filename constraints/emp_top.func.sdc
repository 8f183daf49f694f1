# ==============================================================================
# emp_top.func.sdc
# Top constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ------------------------------------------------------------------------------
# Management clock
# ------------------------------------------------------------------------------
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 120 [get_clocks mgmt_clk]
set_clock_uncertainty -hold    8 [get_clocks mgmt_clk]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------
# The clocks are asynchronous. The core request and the core acknowledge
# each cross through a two-flop synchronizer, and the data that goes with
# them is read only while the synchronized request or acknowledge is high.
# Every path of each direction is bounded to 833 ps, one period of clk at
# its highest rate, which is the crossing delay that the handshake's timing
# argument assumes (specification, section 4): with it, the acknowledge of
# a withdrawn core request has passed the management synchronizer within the
# four mgmt_clk cycles for which the request is then held low. No hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Both resets are asserted at any time and released through a synchronizer
# in their own domain. Each is bounded to one period of that domain and has
# no hold or removal check.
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Stage ports
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set stage_inputs [get_ports {stage*_req_valid stage*_req_bucket[*] stage*_req_key[*]
  stage*_req_handle[*] stage*_rsp_ready}]
set_input_delay {*}$core_outside -max 330 $stage_inputs
set_input_delay {*}$core_outside -min   0 $stage_inputs

set stage_outputs [get_ports {stage*_req_ready stage*_rsp_valid stage*_rsp_handle[*]
  stage*_rsp_hit stage*_rsp_action[*] stage*_rsp_location[*] stage*_rsp_ecc_corrected
  stage*_rsp_ecc_error}]
set_output_delay {*}$core_outside -max 375 $stage_outputs
set_output_delay {*}$core_outside -min   0 $stage_outputs

# ------------------------------------------------------------------------------
# Control port
# ------------------------------------------------------------------------------
set mgmt_outside [at_mean_arrival mgmt_clk]

set control_inputs [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$mgmt_outside -max 2000 $control_inputs
set_input_delay {*}$mgmt_outside -min    0 $control_inputs

set control_outputs [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$mgmt_outside -max 2000 $control_outputs
set_output_delay {*}$mgmt_outside -min    0 $control_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------
# The management flops form a chain of their own, every other chain holds
# core flops
set mgmt_chain  10
set core_chains {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != $mgmt_chain} { lappend core_chains $chain }
}
set core_scan_in  [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay  {*}$core_outside -max 100 $core_scan_in
set_input_delay  {*}$core_outside -min  30 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min   0 $core_scan_out
set_input_delay  {*}$mgmt_outside -max 100 [get_ports "scan_in\[$mgmt_chain\]"]
set_input_delay  {*}$mgmt_outside -min  30 [get_ports "scan_in\[$mgmt_chain\]"]
set_output_delay {*}$mgmt_outside -max 100 [get_ports "scan_out\[$mgmt_chain\]"]
set_output_delay {*}$mgmt_outside -min   0 [get_ports "scan_out\[$mgmt_chain\]"]

# scan_en is held at 0 here, so every scan flop loads D: no scan input
# reaches a flop's state and no scan output carries a defined value. The
# chains run from the east edge to every slice and are timed in the shift
# mode, so their paths are cut in this one.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
