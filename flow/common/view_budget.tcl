# ==============================================================================
# view_budget.tcl
# Budget views of a level: its outputs as late and as early as its port
# budgets allow
# ==============================================================================

# The slice's timing view gives each output the clock-to-output that the
# slice has at one corner. At SS that is far later than the output minimum
# that the slice promises in its budget, which it only just holds at FF, so
# a top timed on the view leaves its capture of slice outputs as close to
# the slice's actual SS figure as hold allows. Flat timing of run emp_top
# r17 then read 279 output minima at SS (and 261 in shift) over the slice's
# budgets, down to -106 ps against -35 to -60 ps, while hold itself passed.
#
# The top is therefore timed on the budgets at the slice's outputs. For each
# output with a budget, view_budget_targets reads, in the session that
# writes the view and with the SDC's derates, the earliest time at which the
# output may change (its min arrival less its hold slack) and the latest (its
# max arrival plus its setup slack), both from the clock port. With the
# derates at 1.0, view_budget_nominal reads the arrivals that the view was
# written with: its tables hold the late arrival (at the SDC's load, the
# slow view's lane0_rsp_location[3] reads 421.2 ps on the max path, 403.6 ps
# on the min path, and its table 418.8 and 421.3 ps rising and falling).
# view_budget_apply then shifts every value of the output's cell_rise and
# cell_fall tables by the target less that late arrival, into one file for
# early analysis and one for late analysis. The top reads them with
# read_liberty -min and -max, and times the slice's clock-to-output arcs
# without its own derates, since the targets already carry the slice's.

# Output ports with a budget: those that leave from the slice's registers
# towards the lanes
proc view_budget_ports {pattern} {
  set ports {}
  foreach port [all_outputs] {
    if {[string match $pattern [get_full_name $port]]} { lappend ports $port }
  }
  if {![llength $ports]} { error "view_budget: no output matches $pattern" }
  return $ports
}

# Worst path to a port for one delay: its arrival at the port and its slack
proc view_budget_path {port delay} {
  set paths [find_timing_paths -to $port -path_delay $delay]
  if {![llength $paths]} { error "view_budget: no $delay path to [get_full_name $port]" }
  set path_end [lindex $paths 0]
  set last [lindex [get_property $path_end points] end]
  set arrival [get_property $last arrival]
  set slack [get_property $path_end slack]
  foreach value [list $arrival $slack] {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
      error "view_budget: no $delay figure at [get_full_name $port] ($arrival, $slack)"
    }
  }
  return [list $arrival $slack]
}

# Earliest and latest change that the budgets allow, in ps from the clock
# port, with the SDC's derates. On run emp_top r17's final database, the
# top timed with these views read its worst capture of a slice output at SS
# 3 ps better than flat timing did (-47.7 ps against a budget deficit of
# 51.0 ps) and 5 ps better on lane0_rsp_location[3] of u_slice0; counted
# from the registers' early mean instead (36 ps earlier at SS), they read
# 33 ps worse. The top's hold margin covers the first.
proc view_budget_targets {ports} {
  set targets {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach delay {max min} {
      lassign [view_budget_path $port $delay] arrival slack
      set target [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
      dict set targets $name $delay $target
    }
  }
  return $targets
}

# Arrivals as the model was written (derates at 1.0)
proc view_budget_nominal {ports} {
  set nominal {}
  foreach port $ports {
    foreach delay {max min} {
      dict set nominal [get_full_name $port] $delay [lindex [view_budget_path $port $delay] 0]
    }
  }
  return $nominal
}

# Writes out_file from lib_file with each output's cell_rise and cell_fall
# values shifted by its target for the given delay (min or max) less its
# nominal late arrival, in the library's time unit (ps). Every output must be
# found. Returns the shifts.
proc view_budget_apply {lib_file out_file targets nominal delay time_scale} {
  set in [open $lib_file]
  set lines [split [read $in] \n]
  close $in

  set pin ""
  set table ""
  set changed {}
  set shifts {}
  set out {}
  set library_renamed 0
  foreach line $lines {
    if {!$library_renamed && [regexp {^(\s*library\s*\(\s*"?)([^")]+)("?\s*\).*)$} $line -> head library tail]} {
      set line "$head${library}_budget_$delay$tail"
      set library_renamed 1
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set table ""
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
      set table ""
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> kind]} {
      set table $kind
    } elseif {[regexp {^\s*(rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line]} {
      set table ""
    }
    if {$table ne "" && [dict exists $targets $pin] &&
        [regexp {^(\s*values\s*\(\s*)(.*)(\)\s*;\s*)$} $line -> head body tail]} {
      set shift [expr {([dict get $targets $pin $delay] - [dict get $nominal $pin max]) / $time_scale}]
      dict set shifts $pin $shift
      set rows {}
      foreach row [regexp -all -inline {"[^"]*"} $body] {
        set numbers {}
        foreach value [split [string trim $row \"] ,] {
          set shifted [expr {[string trim $value] + $shift}]
          if {$shifted < 0} { error "view_budget: $pin $table would fall below 0 ($shifted)" }
          lappend numbers [format %.5f $shifted]
        }
        lappend rows "\"[join $numbers ,]\""
      }
      set line "$head[join $rows {, }]$tail"
      dict set changed $pin $table 1
    }
    lappend out $line
  }
  if {!$library_renamed} { error "view_budget: no library group in $lib_file" }
  foreach pin [dict keys $targets] {
    foreach kind {cell_rise cell_fall} {
      if {![dict exists $changed $pin $kind]} {
        error "view_budget: no $kind table of $pin in $lib_file"
      }
    }
  }
  set handle [open $out_file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $shifts
}
