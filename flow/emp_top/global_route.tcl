# ==============================================================================
# global_route.tcl
# Top global routing and repair on routed parasitics
# ==============================================================================

source flow/common/setup.tcl
source flow/emp_top/clock_tree.tcl
source flow/emp_slice/route_report.tcl

# Clock nets are routed on M5 to M7, so that their horizontal runs take M6.
# On M4 to M7 the router laid the trunk's centre, west and east runs on M4
# (r15, and again in a trial with M4 taken out of the trunk's row by a
# region adjustment, which it routed round). On the extraction of r15 a
# 105 um run took 51.5 ps on M4 and 27.2 ps on M6, and the west slice pins
# came 42 ps after the east ones.
set clock_layers(emp_top) M5-M7

# The SDC picks its reference register for the port budgets when it is read
# after the tree. It is read here without one, for the clock moves, and once
# more at the end of the clock moves, on the routes that repair times with.
set ::clock_tree_built 0
read_db $build/cts.odb
set ::slice_view_latency [view_clock_latency $views/emp_slice_slow.lib]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# Signals on M2 to M7, clocks on M5 to M7 (read_constraints). The slice
# abstract blocks M1 to M6, so only M7 crosses the slices. A quarter of each
# layer is held back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing

# Trunk guides by layer
foreach net [[ord::get_db_block] getNets] {
  if {![string match clk_trunk_* [$net getName]]} continue
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  puts "clock: [$net getName] guides [lmap {layer length} [lsort -stride 2 $lengths] {format {%s %.1f} $layer [expr {$length / 1000.0}]}]"
}
clock_report clk routed
leaf_spread clk routed
report_routed_stage global_route_initial

# Slew and capacitance first, ahead of the clock moves. The design is then
# routed again in full, because the incremental router lays the trunk nets
# that it reroutes on the signal layers.
repair_design
detailed_placement
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Clock on global routes
# ------------------------------------------------------------------------------
# The slice pins are brought together on their own buffers, and the leaves
# up to the 90th percentile of their means. The trunk and root chain moves
# are judged on full routes (route_clock.tcl).
source flow/emp_top/route_clock.tcl
routed_slice_pins 4.0 3
routed_leaves [leaf_quantile clk 0.90] 4
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# The core sinks follow the slice registers, so that the lanes between the
# two levels see no skew of their own. Global routes put the core tree later
# than extraction does, and the slice pins earlier: in run r15 the core
# flops' mean went from 554.2 ps on this stage's routes to 510.2 ps on the
# extraction of the detailed route, and the slice pins' mean from 274.9 to
# 280.9 ps. The core target carries that difference of 50 ps (it was 15 ps
# from run r12's figures, and left the core 23 ps early on r15's
# extraction), and the first ECO round aligns the two on the extraction.
# The target stays at 550 ps or under, so that the latest flops keep within
# the 600 ps of insertion at the late derate.
set slice_registers [expr {[clock_mean clk {slice}] + $::slice_view_latency}]
set core_target [expr {min($slice_registers + 50.0, 550.0)}]
puts [format "clock: slice registers at %.1f ps on routes, core target %.1f ps" $slice_registers $core_target]
routed_build_out clk clkdelay_core {flop register_file} $core_target BUFx4_ASAP7_75t_L 24.0
clock_guide_report
puts [format "clock: slice pins %s" [join [lmap {s a} [slice_pin_arrivals] {format "%s %.1f" $s $a}] ", "]]
clock_report clk balanced
leaf_spread clk balanced
report_routed_stage global_route_balanced

# Port budgets from here on count from the routed tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing
port_register_report

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# After the clock moves' incremental routes, repair stops on EST-0104
# (inconsistent parasitics state) until the parasitics are estimated once
# from placement and then from the routes again. The resizer counts the
# slices against the rows of the band alone, so any utilization limit stops
# it (RSZ-0025), and none is set.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 20

# Hold is repaired on the placement estimate, with the buffers legalized
# before they are routed, because a buffer routed where the resizer drops it
# can lie on a macro pin that has no access then (DRT-0073 in the slice)
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
clock_report clk repaired
clock_report mgmt_clk repaired
report_routed_stage global_route
save_stage global_route
