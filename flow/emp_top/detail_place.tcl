# ==============================================================================
# detail_place.tcl
# Top legalization and setup repair
# ==============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
load_stage global_place

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
report_stage legal_place

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# Clocks are still ideal here, so only setup is repaired
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_stage detail_place
save_stage detail_place
