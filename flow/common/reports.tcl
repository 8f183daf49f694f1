# ==============================================================================
# reports.tcl
# Stage timing, area and metrics reports
# ==============================================================================

# Writes reports/<stage>.rpt and one line of figures to reports/<stage>.csv
proc report_stage {stage} {
  global build
  file mkdir $build/reports
  set report $build/reports/$stage.rpt

  estimate_parasitics -placement

  # Figures
  set wns  [worst_slack -max]
  set tns  [total_negative_slack -max]
  set hold [worst_slack -min]
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDefUnits])}]
  set area  0.0
  set cells 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } else {
      set area [expr {$area + $size}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($area + $macro_area) / $core_area}]

  set out [open $build/reports/$stage.csv w]
  puts $out "stage,wns_ps,tns_ps,hold_ps,cells,cell_area_um2,macro_area_um2,utilization_pct"
  puts $out [format "%s,%.1f,%.1f,%.1f,%d,%.1f,%.1f,%.2f" $stage $wns $tns $hold \
    $cells $area $macro_area $utilization]
  close $out
  puts [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps, %d cells, %.1f um2, utilization %.2f%%" \
    $stage $wns $tns $hold $cells $area $utilization]

  # Timing
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  sta::redirect_file_append_begin $report
  report_cell_usage
  sta::redirect_file_end
}
