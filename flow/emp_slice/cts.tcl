# ==============================================================================
# cts.tcl
# Slice clock tree and post-tree timing repair
# ==============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/emp_slice/clock_tree.tcl
load_stage detail_place
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------
# The SRAM clock pins are taken off the net first. Left on, the tree builder
# gives them a macro tree of their own, apart from the registers they talk to.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report built

# ------------------------------------------------------------------------------
# SRAM taps and latency window
# ------------------------------------------------------------------------------
# Every sink is built out to 230 ps from the pin at SS (the slice's share of
# the clock window), branch by branch and then leaf by leaf. The placement
# estimate ran 8.6 ps above the extracted tree (run r11), so the target on it
# is 238 ps.
remove_delay_buffers
estimate_parasitics -placement
clock_branch_report unpadded
hang_sram_clocks $srams BUFx4_ASAP7_75t_L
balance_clock 238 6 4 BUFx4_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement
clock_report balanced
clock_branch_report balanced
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
# Both corners are loaded. Hold is repaired to 15 ps at every corner, because
# the top adds its own skew and flat timing was a few ps worse than the
# block's own.
repair_design
repair_timing -setup -setup_margin 5 -max_utilization 70
repair_timing -hold -hold_margin 15 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
clock_report repaired
report_stage cts
save_stage cts
