# ==============================================================================
# detail_route.tcl
# Detailed routing and antenna repair for both levels
# ==============================================================================

source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage global_route

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
# Layers of the level, as set by read_constraints
set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $build/reports/detail_route_drc.rpt \
  -output_maze $build/reports/detail_route_maze.log]
detailed_route {*}$route_args

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The ASAP7 technology LEF holds no antenna rules, so both commands find
# nothing today. They stay, so that a rule deck with antenna data is obeyed.
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/detail_route_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage route
