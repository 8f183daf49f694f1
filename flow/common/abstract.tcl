# ==============================================================================
# abstract.tcl
# Abstract LEF of a hardened level
# ==============================================================================

source flow/common/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
