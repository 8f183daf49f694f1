# ==============================================================================
# cts.tcl
# Top clock trees, slice trunk and post-tree repair
# ==============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/emp_top/clock_tree.tcl
load_stage detail_place
set block [ord::get_db_block]

# The core window is 480 ps at SS for every sink of both levels. The slice
# view gives its own insertion delay as the clock pin's max_clock_tree_path,
# so the trunk stops that much short of the window.
set window        480.0
set ::slice_view_latency [view_clock_latency $views/emp_slice_slow.lib]
set trunk_target [expr {$window - $::slice_view_latency}]
puts [format "clock: window %.1f ps, slice view latency %.1f ps, trunk %.1f ps" $window \
  $::slice_view_latency $trunk_target]

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
# The slice and register file clock pins are taken off the core clock first.
# Left on, the builder gives them a macro tree of their own, apart from the
# registers they talk to.
set slices {}
set file_pins {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    emp_slice {
      lappend slices $inst
    }
    fakeregfile_32x46 {
      foreach name {wclk rclk} {
        set pin [$inst findITerm $name]
        $pin disconnect
        lappend file_pins $pin
      }
    }
  }
}
foreach slice $slices {
  [$slice findITerm clk] disconnect
}

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
remove_delay_buffers
clear_clock_sources
estimate_parasitics -placement
clock_report clk built
clock_report mgmt_clk built
branch_report built

# ------------------------------------------------------------------------------
# Register files and build-out
# ------------------------------------------------------------------------------
# The register file pins hang at the level of the leaves around them. The
# whole core tree is then delayed at its root to the window, each gated
# branch is brought to it, and late register file taps move up a level.
hang_register_file_clocks $file_pins BUFx4_ASAP7_75t_L
set core_loads [[[$block findBTerm clk] getNet] getITerms]
estimate_parasitics -placement
build_out clk clkdelay_core $core_loads {flop register_file} $window BUFx4_ASAP7_75t_L 24.0
balance_gates $window 6 BUFx4_ASAP7_75t_L
estimate_parasitics -placement
lift_register_file_taps $window 15

# Leaves are brought up to the 90th percentile of the leaf means (delay
# buffers and sizes, two passes, each legalized), and the root chain then
# moves the whole tree back to the window. On the tree of run emp_top r08
# this took the leaf means from 471-546 ps to 474-506 ps.
estimate_parasitics -placement
leaf_spread clk built
set leaf_target [leaf_quantile clk 0.90]
foreach pass {0 1} {
  balance_leaves clk $leaf_target 6.0 BUFx2_ASAP7_75t_L 4 16.0 -placement
  detailed_placement
  estimate_parasitics -placement
  leaf_spread clk "leaf pass $pass"
}
build_out clk clkdelay_core {} {flop register_file} $window BUFx4_ASAP7_75t_L 24.0
leaf_spread clk balanced
branch_report balanced

# ------------------------------------------------------------------------------
# Slice trunk
# ------------------------------------------------------------------------------
# The H runs 14 um above the slices' north edges, under the lanes' middle
# registers, and is then delayed at its root to the trunk target
set trunk_y [expr {[[[$block findInst u_slice0] getBBox] yMax] / 1000.0 + 14.0}]
set trunk_root [build_trunk $slices BUFx12f_ASAP7_75t_L $trunk_y]

# Each slice pin gets its buffer now, so that the first global route lays
# the stubs on the clock layers. Added on global routes, as in run r12, the
# incremental router gave the trunk's west end M2. The buffers stand in the
# trunk's row, so that every horizontal run of the trunk lies in that row,
# which global routing keeps off M4.
source flow/emp_top/route_clock.tcl
slice_pin_buffers BUFx12f_ASAP7_75t_L $trunk_y
estimate_parasitics -placement
build_out clk clkdelay_trunk [list [$trunk_root findITerm A]] {slice} $trunk_target BUFx4_ASAP7_75t_L 24.0

detailed_placement
optimize_mirroring
estimate_parasitics -placement
clock_report clk balanced
clock_report mgmt_clk balanced
report_stage cts_balanced

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Both corners are loaded. Hold is repaired with the 8 ps margin that the
# ECO rounds use on the extraction. Run r13 repaired to 20 ps here and 25 ps
# on global routes, and ended with 10,771 hold buffers: 5,997 on scan
# stitching (a flop's output to the next SI pin) and 21 into the slices,
# whose derated insertion the margin had been set for.
repair_design
repair_timing -setup -setup_margin 5 -max_utilization 70
repair_timing -hold -hold_margin 8 -max_utilization 70 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
clock_report clk repaired
clock_report mgmt_clk repaired
report_stage cts
save_stage cts
