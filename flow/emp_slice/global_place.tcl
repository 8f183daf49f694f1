# ==============================================================================
# global_place.tcl
# Slice global placement, scan stitching and repair
# ==============================================================================

source flow/common/setup.tcl
source flow/common/scan_chains.tcl
source flow/common/reports.tcl
load_stage scan

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# Cells fill about 30% of the rows once the SRAMs are taken out, so the target
# density is kept near the ASAP7 default to hold each bank's logic together.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set chains 12
set flops [scan_flops]
foreach flop $flops {
  if {[lindex $flop 3] ne "clk"} {
    error "[[lindex $flop 0] getName] is clocked from '[lindex $flop 3]'"
  }
}
set index 0
foreach chain [chain_order $flops $chains] {
  if {[llength $chain] > 500} {
    error "chain $index holds [llength $chain] flops"
  }
  stitch_chain $index $chain
  incr index
}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect

report_stage global_place
save_stage global_place
