# ==============================================================================
# extract.tcl
# Parasitics of one routed stage
# ==============================================================================

# A session of its own: extraction drops the router's patch wires from the
# database in memory, so the session that extracts must not route or save
source flow/common/setup.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.partial.spef
file rename -force $build/$stage.partial.spef $build/$stage.spef
