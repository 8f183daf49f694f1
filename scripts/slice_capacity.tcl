# ==============================================================================
# slice_capacity.tcl
# What the hardened slice can take at each port, at one mode and corner
# ==============================================================================

# Reads the slice's final database and its extracted parasitics at
# FLOW_CORNERS (one corner) with the SDC of CAPACITY_MODE, sets every port's
# delay to 0 from the SDC's own reference (the mean clock arrival of the
# slice's registers), and writes each port's worst slack on max and min
# paths. With the delay at 0 the slack is the port's capacity: the latest
# input delay and the largest output delay that the slice meets on max
# paths, and less the slack on min paths, the smallest input or output
# delay that it meets (scripts/slice_capacity.py).
source flow/common/setup.tcl
set ::clock_tree_built 1
set corner [lindex $corners 0]
set mode $::env(CAPACITY_MODE)
set spef $build/views/emp_slice_$corner.spef
foreach file [list $build/6_final.odb $spef constraints/emp_slice.$mode.sdc] {
  if {![file exists $file]} { error "slice_capacity: $file is missing" }
}
read_db $build/6_final.odb
source $platform/setRC.tcl
read_spef -corner $corner $spef
read_sdc constraints/emp_slice.$mode.sdc
read_spef -corner $corner $spef

set outside [at_mean_arrival clk]
set skip {clk scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $skip} { lappend inputs $port }
}
set outputs [all_outputs]
set_input_delay  {*}$outside -max 0 $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 0 $outputs
set_output_delay {*}$outside -min 0 $outputs

set out [open $::env(CAPACITY_OUT) w]
puts $out "port\tdirection\tdelay\tslack_ps"
set rows 0
foreach {direction ports} [list input $inputs output $outputs] {
  foreach port $ports {
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay]
      }
      if {[llength $paths] == 0} continue
      set slack [get_property [lindex $paths 0] slack]
      if {![string is double -strict $slack]} { error "slice_capacity: no slack for [get_full_name $port]" }
      puts $out [join [list [get_full_name $port] $direction $delay [format %.1f $slack]] \t]
      incr rows
    }
  }
}
close $out
if {$rows == 0} { error "slice_capacity: no port has a timed path" }
puts "slice_capacity: $rows rows in $mode at $corner"
