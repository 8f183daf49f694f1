# ==============================================================================
# final.tcl
# Slice fill, final database, netlist and parasitics
# ==============================================================================

source flow/common/setup.tcl
source flow/common/final.tcl
source flow/emp_slice/clock_tree.tcl
source flow/emp_slice/route_report.tcl
read_db $build/eco3.odb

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

# The pin band's routing obstructions stay in the database, where the
# abstract finds them, and are left out of the DEF that the GDS is streamed
# from
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/6_final.def
write_netlist $build/6_final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner gets the same SPEF
file mkdir $build/views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast typical} {
  write_spef $build/views/${level}_$corner.spef
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# The SPEF is read before the SDC, so that the SDC picks its reference
# register as sign-off does, and again after it for the SDC's loads
proc annotate {} {
  global build level corners
  foreach corner $corners {
    read_spef -corner $corner $build/views/${level}_$corner.spef
  }
}
annotate
set ::clock_tree_built 1
read_constraints
annotate

clock_report final
report_routed_stage final
