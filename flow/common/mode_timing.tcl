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

# A database with a clock tree is timed on it, with the port budgets counted
# from the registers' mean arrival
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}

# Parasitics come first, so that the SDC picks its reference register as
# sign-off does: extracted ones where the stage has them (CHECK_SPEF holds one
# file name with CORNER in place of the corner), else the placement estimate.
# They are read again after the SDC, whose loads they must see.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
proc annotate {} {
  global corners
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner $corners {
      read_spef -corner $corner [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    }
  } else {
    estimate_parasitics -placement
  }
}
annotate
read_sdc constraints/$level.$mode.sdc
slice_view_derates
if {$mode eq "shift"} {
  open_clock_gates
}
annotate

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
