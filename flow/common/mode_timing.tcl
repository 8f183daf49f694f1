# ==============================================================================
# mode_timing.tcl
# Setup and hold of one stage in one mode
# ==============================================================================

# The mode's SDC is read as sign-off reads it, with the test pins held by
# case analysis, so each mode needs a session of its own
source flow/common/setup.tcl
set stage $::env(CHECK_STAGE)
set mode  $::env(CHECK_MODE)
read_db $build/$stage.odb
read_sdc constraints/$level.$mode.sdc
if {$mode eq "shift"} {
  open_clock_gates
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/$stage.$mode.rpt
set figures {}
foreach corner $corners {
  lappend figures [format "%s %s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" \
    $mode $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
set out [open $report w]
puts $out [join $figures "\n"]
close $out
puts [join $figures "\n"]

report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $report
report_tns -digits 1 >> $report
