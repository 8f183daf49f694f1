# ==============================================================================
# view_ocv.tcl
# On-chip variation in the setup and hold arcs of a level's timing model
# ==============================================================================

# write_timing_model leaves set_timing_derate out: on run emp_slice r16 the
# slow view came out byte for byte the same with the derates and without
# them, where the path from lane3_req_valid had 14.3 ps of slack with them
# and 48.7 ps without. The level above derates the model's clock-to-output
# arcs as cells of its own, but not its setup and hold arcs, so that each
# input's internal data path and the internal clock path that captures it
# go underated: in run emp_top r16 the top read the slice's inputs 17 to
# 49 ps better than flat timing did.
#
# The model's setup and hold arcs are single values, taken with an ideal
# edge at the inputs, so they hold neither the derates nor the time that a
# slow input edge adds to the first cells inside the slice.
#
# view_ocv_deltas times every input from the clock port with no input
# delay: with the SDC's derates at each input transition of a table, for
# setup on max paths; with the derates and an ideal edge, for hold on min
# paths; and with all derates at 1.0 and an ideal edge, as the model was
# written. It returns for each input the slack that the first two take from
# the third. view_ocv_apply turns each setup arc into a table over the
# input's transition (constrained_pin_transition) holding the model's value
# plus the delta at each index, adds the hold delta to the hold arcs, and
# gives each such input the last index as its max_transition, so that the
# level above must keep to it.
#
# Until run emp_slice r19 the setup arcs stayed single values with the
# delta at the last index (160 ps) alone: the top then paid for a 160 ps
# edge at every input. On run emp_top r22 a write-bus pin of slice 3 with a
# 14 ps edge was read 14.5 ps short on the view while flat timing, with
# the slice's own cells and the same edge, met it.

proc view_ocv_slacks {ports} {
  set result {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach delay {max min} {
      set paths [find_timing_paths -from $port -path_delay $delay]
      if {[llength $paths] == 0} continue
      dict set result $name $delay [get_property [lindex $paths 0] slack]
    }
  }
  return $result
}

# slews: the setup table's input transitions in ps, rising from 0
proc view_ocv_deltas {clock slews} {
  if {[lindex $slews 0] != 0} { error "view_ocv: the first input transition must be 0" }
  set clock_sources [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} continue
    lappend ports $port
  }
  foreach port $ports {
    set_input_delay 0 -clock $clock $port
  }
  # Derated, at each transition (the ideal edge also gives the hold figures)
  foreach slew $slews {
    set_input_transition $slew $ports
    set derated($slew) [view_ocv_slacks $ports]
  }
  set_input_transition 0 $ports
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  foreach cell [get_lib_cells -quiet */fakeram_*] {
    set_timing_derate -cell_delay -early 1.0 $cell
    set_timing_derate -cell_delay -late  1.0 $cell
  }
  set nominal [view_ocv_slacks $ports]

  set deltas {}
  # Hold: one value, from the ideal edge
  dict for {name by_delay} $derated(0) {
    if {![dict exists $by_delay min]} continue
    if {![dict exists $nominal $name min]} {
      error "view_ocv: $name has a min path with derates and none without"
    }
    set delta [expr {[dict get $nominal $name min] - [dict get $by_delay min]}]
    if {$delta < 0} { set delta 0.0 }
    dict set deltas $name hold $delta
  }
  # Setup: one value per transition, never less than at the one before
  dict for {name by_delay} $derated(0) {
    if {![dict exists $by_delay max]} continue
    if {![dict exists $nominal $name max]} {
      error "view_ocv: $name has a max path with derates and none without"
    }
    set row {}
    set last 0.0
    foreach slew $slews {
      if {![dict exists $derated($slew) $name max]} {
        error "view_ocv: $name has no max path at an input transition of $slew ps"
      }
      set delta [expr {[dict get $nominal $name max] - [dict get $derated($slew) $name max]}]
      if {$delta < $last} { set delta $last }
      lappend row $delta
      set last $delta
    }
    dict set deltas $name setup $row
  }
  return $deltas
}

# Adds each input's hold delta, in the library's time unit (ps), to every
# value of its hold_rising arcs, and replaces the single value of each
# setup_rising arc by a table over the input's transition (template
# view_ocv_setup, index slews) holding the value plus the delta at each
# index. Every timed input must be found, and every setup arc must be a
# single value.
proc view_ocv_apply {lib_file deltas time_scale slews} {
  set in [open $lib_file]
  set lines [split [read $in] \n]
  close $in

  set index [join [lmap slew $slews {format %.5f [expr {$slew / $time_scale}]}] {, }]
  set pin ""
  set type ""
  set table_open ""
  set template_done 0
  set changed {}
  set out {}
  foreach line $lines {
    if {!$template_done && [regexp {^(\s*)lu_table_template\s*\(} $line -> indent]} {
      lappend out "${indent}lu_table_template(view_ocv_setup) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  index_1(\"$index\");"
      lappend out "${indent}\}"
      set template_done 1
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
      set type ""
    } elseif {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && [dict exists $deltas $pin]} {
      lappend out $line
      set line [format "%smax_transition : %.5f;" $indent [expr {[lindex $slews end] / $time_scale}]]
    } elseif {[regexp {timing_type\s*:\s*(setup_rising|hold_rising)\s*;} $line -> kind]} {
      set type [expr {$kind eq "setup_rising" ? "setup" : "hold"}]
    } elseif {[regexp {timing_type\s*:} $line]} {
      set type ""
    }
    set setup_arc [expr {$type eq "setup" && [dict exists $deltas $pin setup]}]
    if {$setup_arc && [regexp {^(\s*)(rise_constraint|fall_constraint)\s*\(\s*([^)\s]*)\s*\)(.*)$} $line -> indent kind template tail]} {
      if {$template ne "scalar"} {
        error "view_ocv: the $kind of $pin in $lib_file is a table ($template), not a single value"
      }
      lappend out "${indent}$kind\(view_ocv_setup\)$tail"
      set line "${indent}  index_1(\"$index\");"
      set table_open $kind
    } elseif {$setup_arc && $table_open ne "" &&
              [regexp {^(\s*values\s*\(\s*)(.*)(\)\s*;\s*)$} $line -> head body tail]} {
      set rows [regexp -all -inline {"[^"]*"} $body]
      if {[llength $rows] != 1 || [llength [split [string trim [lindex $rows 0] \"] ,]] != 1} {
        error "view_ocv: the $table_open of $pin in $lib_file holds more than one value"
      }
      set value [string trim [string trim [lindex $rows 0] \"]]
      set numbers [lmap delta [dict get $deltas $pin setup] {format %.5f [expr {$value + $delta / $time_scale}]}]
      set line "$head\"[join $numbers {, }]\"$tail"
      dict set changed $pin setup 1
      set table_open ""
    } elseif {$type eq "hold" && [dict exists $deltas $pin hold] &&
              [regexp {^(\s*values\s*\(\s*)(.*)(\)\s*;\s*)$} $line -> head body tail]} {
      set delta [expr {[dict get $deltas $pin hold] / $time_scale}]
      set rows {}
      foreach row [regexp -all -inline {"[^"]*"} $body] {
        set numbers {}
        foreach value [split [string trim $row \"] ,] {
          lappend numbers [format %.5f [expr {[string trim $value] + $delta}]]
        }
        lappend rows "\"[join $numbers ,]\""
      }
      set line "$head[join $rows {, }]$tail"
      dict set changed $pin hold 1
    }
    lappend out $line
  }
  if {!$template_done} { error "view_ocv: no lu_table_template in $lib_file" }
  dict for {pin by_type} $deltas {
    foreach type [dict keys $by_type] {
      if {![dict exists $changed $pin $type]} {
        error "view_ocv: no $type arc of $pin in $lib_file"
      }
    }
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return [dict size $changed]
}
