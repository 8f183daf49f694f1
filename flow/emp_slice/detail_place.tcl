# ==============================================================================
# detail_place.tcl
# Slice legalization and setup repair
# ==============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
load_stage global_place

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every port that switches meets a buffer first, so that the top sees one
# buffer's pin and drive at each port, whatever logic lies behind it
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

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

report_stage detail_place
save_stage detail_place
