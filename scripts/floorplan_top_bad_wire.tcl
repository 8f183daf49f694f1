# ==============================================================================
# floorplan_top_bad_wire.tcl
# Bad input for the top floorplan check's layer rules
# ==============================================================================

# A copy of a routed top with one signal wire on M8 across slice 0, which
# check_floorplan_top.tcl must refuse under route_layers and slice_layers:
#   BAD_IN=build/emp_top/6_final.odb BAD_OUT=build/check/bad_top.odb \
#     openroad -exit -no_init scripts/floorplan_top_bad_wire.tcl
#   CHECK_ODB=build/check/bad_top.odb openroad -exit -no_init scripts/check_floorplan_top.tcl

read_db $::env(BAD_IN)
set block [ord::get_db_block]
set net [odb::dbNet_create $block bad_wire_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 50000 50000
$encoder addPoint 150000 50000
$encoder end
file mkdir [file dirname $::env(BAD_OUT)]
write_db $::env(BAD_OUT)
