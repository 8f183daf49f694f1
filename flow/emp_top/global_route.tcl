# ==============================================================================
# global_route.tcl
# Top global routing and repair on routed parasitics
# ==============================================================================

source flow/common/setup.tcl
source flow/emp_top/clock_tree.tcl
source flow/emp_slice/route_report.tcl
# The SDC picks its reference register for the port budgets when it is read,
# so the placement estimate is made first
set ::clock_tree_built 1
read_db $build/cts.odb
set ::slice_view_latency [view_clock_latency $views/emp_slice_slow.lib]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# Signals on M2 to M7, clocks on M4 to M7 (read_constraints). The slice
# abstract blocks M1 to M6, so only M7 crosses the slices. A quarter of each
# layer is held back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
clock_report clk routed
report_routed_stage global_route_initial

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The resizer counts the slices against the rows of the band alone, so any
# utilization limit stops it (RSZ-0025), and none is set
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 20

# Hold is repaired on the placement estimate, with the buffers legalized
# before they are routed, because a buffer routed where the resizer drops it
# can lie on a macro pin that has no access then (DRT-0073 in the slice)
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin 25
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
clock_report clk repaired
clock_report mgmt_clk repaired
report_routed_stage global_route
save_stage global_route
