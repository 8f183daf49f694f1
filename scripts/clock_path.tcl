# ==============================================================================
# clock_path.tcl
# Clock path of one top sink back to the port
# ==============================================================================
# usage: LEVEL=emp_top BUILD_DIR=build/emp_top FLOW_CORNERS=slow
#        SLICE_VIEW_DIR=build/emp_slice/views CLOCK_SINK='INST'
#        openroad -exit -no_init scripts/clock_path.tcl
# Reads the final database with its extraction. Without CLOCK_SINK, the 25
# latest clk sinks are listed first and the walk starts at the latest.

source flow/common/setup.tcl
source flow/emp_top/clock_tree.tcl
read_db $build/6_final.odb

# Clock arrivals need the final extraction, not the SDC's reference register
set ::clock_tree_built 1
read_constraints
set corner [lindex $corners 0]
read_spef -corner $corner $build/6_final_$corner.spef
set origin [clock_port_arrival clk]

# Latest sinks
set rows {}
foreach sink [clock_sinks clk] {
  lassign $sink iterm kind
  lappend rows [list [expr {[pin_arrival $iterm] - $origin}] $kind $iterm]
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 24] {
  lassign $row latency kind iterm
  puts [format "late %6.1f %-13s %s" $latency $kind [$iterm getName]]
}

# Walk to the port
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SINK)]} {
  set inst [$block findInst $::env(CLOCK_SINK)]
  if {$inst eq "NULL"} { error "clock_path: $::env(CLOCK_SINK) is not in the database" }
  set iterm [clock_input $inst]
} else {
  set iterm [lindex $rows 0 2]
}
while {[set driver [clock_driver $iterm]] ne ""} {
  set inst [$driver getInst]
  set box [$inst getBBox]
  set input [clock_input $inst]
  set fanout [expr {[llength [[$driver getNet] getITerms]] - 1}]
  set arrival_in [expr {$input eq "" ? "-" : [format %.1f [expr {[pin_arrival $input] - $origin}]]}]
  puts [format "path %-50s %-22s in %6s out %6.1f fanout %3d at %.2f %.2f" [$inst getName] \
    [[$inst getMaster] getName] $arrival_in [expr {[pin_arrival $driver] - $origin}] $fanout \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  if {$input eq ""} break
  set iterm $input
}
