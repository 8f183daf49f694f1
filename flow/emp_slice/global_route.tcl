# ==============================================================================
# global_route.tcl
# Slice global routing and repair on routed parasitics
# ==============================================================================

source flow/common/setup.tcl
source flow/emp_slice/clock_tree.tcl
source flow/emp_slice/route_report.tcl
# The SDC picks its reference register for the port budgets when it is read,
# so the placement estimate is made first
set ::clock_tree_built 1
read_db $build/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# Signals on M2 to M6, clocks on M4 to M6 (read_constraints). A quarter of
# each layer is held back for the detailed router, as in the platform setup.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
clock_report routed
report_routed_stage global_route_initial

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Each move is timed on rerouted nets, which is slow, so setup repair stops
# at the worst fifth of the failing endpoints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_utilization 70

# Hold is repaired on the placement estimate, with the buffers legalized
# before they are routed. Timed on global routes, each new buffer is routed
# where the resizer drops it, and one dropped on an SRAM pin has no pin
# access (DRT-0073, a crash). Hold on global routes came out up to 10 ps
# below the placement estimate, so the margin is 25 ps here.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin 25 -max_utilization 70
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
clock_report repaired
report_routed_stage global_route
save_stage global_route
