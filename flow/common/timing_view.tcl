# ==============================================================================
# timing_view.tcl
# Liberty timing model of a level at one corner
# ==============================================================================

# Run with FLOW_CORNERS set to one corner. With several corners loaded, the
# fast view would take the slow clock-to-output.
source flow/common/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb

# A database with a clock tree is modelled on it, clock latency included
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}

# The routed database is read with its extracted parasitics (VIEW_SPEF holds
# one file name with CORNER in place of the corner), before the SDC so that
# the SDC picks its reference register as sign-off does, and again after it
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set corner [lindex $corners 0]
proc annotate {} {
  global corner
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(VIEW_SPEF)]
  } else {
    estimate_parasitics -placement
  }
}
annotate

# Without the port drivers, because write_timing_model counts the clock
# port's driver into every arc
set timing_model_view 1
read_sdc constraints/$level.func.sdc
slice_view_derates
annotate

file mkdir $build/views
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# The slice's outputs to the lanes as early and as late as its budgets allow
# (flow/common/view_budget.tcl), read with the SDC's derates
if {$level eq "emp_slice"} {
  source flow/common/view_budget.tcl
  set budget_ports [view_budget_ports lane*]
  set budget_targets [view_budget_targets $budget_ports]
}

# The model's setup and hold arcs take the derates that write_timing_model
# leaves out (flow/common/view_ocv.tcl), for the slice, which the top reads
# as a block. Each input's figures are kept beside the view.
# The setup arcs become tables over the input's transition up to 160 ps,
# which becomes the inputs' max_transition, about half the cells' own
# 320 ps.
set view_input_slews {0 10 20 40 80 160}
if {$level eq "emp_slice"} {
  source flow/common/view_ocv.tcl
  set deltas [view_ocv_deltas clk $view_input_slews]
  set pins [view_ocv_apply $build/views/${level}_$corner.lib $deltas 1.0 $view_input_slews]
  set report [open $build/views/${level}_${corner}_ocv.tsv w]
  puts $report "pin\t[join [lmap slew $view_input_slews {format setup_ps_at_%d $slew}] \t]\thold_ps"
  foreach pin [lsort -dictionary [dict keys $deltas]] {
    if {[dict exists $deltas $pin setup]} {
      set setup [lmap delta [dict get $deltas $pin setup] {format %.2f $delta}]
    } else {
      set setup [lrepeat [llength $view_input_slews] -]
    }
    set hold  [expr {[dict exists $deltas $pin hold]  ? [format %.2f [dict get $deltas $pin hold]]  : "-"}]
    puts $report "$pin\t[join $setup \t]\t$hold"
  }
  close $report
  puts "view_ocv: derates added to the arcs of $pins inputs"

  # view_ocv_deltas leaves the derates at 1.0, as the model was written
  set budget_nominal [view_budget_nominal $budget_ports]
  set report [open $build/views/${level}_${corner}_budget.tsv w]
  puts $report "pin\tnominal_min_ps\tearliest_ps\tnominal_max_ps\tlatest_ps"
  foreach delay {min max} {
    set shifts($delay) [view_budget_apply $build/views/${level}_$corner.lib \
      $build/views/${level}_${corner}_budget_$delay.lib $budget_targets $budget_nominal $delay 1.0]
  }
  foreach pin [lsort -dictionary [dict keys $budget_targets]] {
    puts $report [join [list $pin \
      [format %.2f [dict get $budget_nominal $pin min]] [format %.2f [dict get $budget_targets $pin min]] \
      [format %.2f [dict get $budget_nominal $pin max]] [format %.2f [dict get $budget_targets $pin max]]] \t]
  }
  close $report
  puts "view_budget: [dict size $budget_targets] outputs at their budgets"
}
