# ==============================================================================
# route_report.tcl
# Stage figures on the parasitics in force
# ==============================================================================

# Unlike report_stage, the parasitics are not estimated again here, so a
# routed stage is reported on its global routes or its extracted SPEF.
# Writes reports/<stage>.rpt and one line of figures to reports/<stage>.csv.
proc report_routed_stage {stage} {
  global build corners
  file mkdir $build/reports
  set report $build/reports/$stage.rpt

  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDefUnits])}]
  set area  0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }

  set out [open $build/reports/$stage.csv w]
  puts $out "stage,corner,wns_ps,tns_ps,hold_ps,hold_tns_ps,cells,cell_area_um2"
  foreach corner $corners {
    set figures [list [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    puts $out [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%d,%.1f" $stage $corner {*}$figures $cells $area]
    puts [format "%s %s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps; %d cells, %.1f um2" \
      $stage $corner {*}$figures $cells $area]
  }
  close $out

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  sta::redirect_file_append_begin $report
  report_cell_usage
  sta::redirect_file_end
}
