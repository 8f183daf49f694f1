# ==============================================================================
# final.tcl
# Top fill, final database, netlist and parasitics
# ==============================================================================

source flow/common/setup.tcl
source flow/common/final.tcl
source flow/emp_top/clock_tree.tcl
source flow/emp_slice/route_report.tcl
# The last ECO round, eco4 in the flow (flow/common/eco_split.tcl)
read_db $build/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco4"}].odb
set ::slice_view_latency [view_clock_latency $views/emp_slice_slow.lib]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. The RVT clock gates need RVT fillers beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches
write_db $build/6_final.partial.odb
file rename -force $build/6_final.partial.odb $build/6_final.odb
write_def $build/6_final.def
write_netlist $build/6_final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner gets the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/6_final_$corner.spef
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# The SPEF is read before the SDC, so that the SDC picks its reference
# register as sign-off does, and again after it for the SDC's loads
proc annotate {} {
  global build corners
  foreach corner $corners {
    read_spef -corner $corner $build/6_final_$corner.spef
  }
}
annotate
set ::clock_tree_built 1
read_constraints
annotate

clock_report clk final
clock_report mgmt_clk final
report_routed_stage final
