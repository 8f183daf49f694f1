# ==============================================================================
# timing_view.tcl
# Liberty timing model of a level at one corner
# ==============================================================================

# Run with FLOW_CORNERS set to one corner. With several corners loaded, the
# fast view would take the slow clock-to-output.
source flow/common/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb

# Without the port drivers, because write_timing_model counts the clock
# port's driver into every arc
set timing_model_view 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set corner [lindex $corners 0]
file mkdir $build/views
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
