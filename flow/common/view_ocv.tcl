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
# edge at the inputs, where the top drove the slice's inputs of run r16
# with 104 ps at the median and up to 272 ps at SS.
#
# view_ocv_deltas times every input from the clock port with no input
# delay: with the SDC's derates and the given input transition for setup,
# with the derates and an ideal edge for hold, and with all derates at 1.0
# and an ideal edge, as the model was written. It returns for each input the
# slack that the first two take from the third, on max paths for setup and
# on min paths for hold. view_ocv_apply adds them to the setup and hold arcs
# of the written Liberty file, and gives each such input that transition as
# its max_transition, so that the level above must keep to it.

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

proc view_ocv_deltas {clock slew} {
  set clock_sources [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} continue
    lappend ports $port
  }
  foreach port $ports {
    set_input_delay 0 -clock $clock $port
  }
  set_input_transition $slew $ports
  set setup_derated [view_ocv_slacks $ports]
  set_input_transition 0 $ports
  set hold_derated [view_ocv_slacks $ports]
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  foreach cell [get_lib_cells -quiet */fakeram_*] {
    set_timing_derate -cell_delay -early 1.0 $cell
    set_timing_derate -cell_delay -late  1.0 $cell
  }
  set nominal [view_ocv_slacks $ports]

  set deltas {}
  foreach {derated delay type} [list $setup_derated max setup $hold_derated min hold] {
    dict for {name by_delay} $derated {
      if {![dict exists $by_delay $delay]} continue
      if {![dict exists $nominal $name $delay]} {
        error "view_ocv: $name has a $delay path with derates and none without"
      }
      set delta [expr {[dict get $nominal $name $delay] - [dict get $by_delay $delay]}]
      if {$delta < 0} { set delta 0.0 }
      dict set deltas $name $type $delta
    }
  }
  return $deltas
}

# Adds each input's delta, in the library's time unit (ps), to every value
# of its setup_rising and hold_rising arcs. Every timed input must be found.
proc view_ocv_apply {lib_file deltas time_scale slew} {
  set in [open $lib_file]
  set lines [split [read $in] \n]
  close $in

  set pin ""
  set type ""
  set changed {}
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
      set type ""
    } elseif {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && [dict exists $deltas $pin]} {
      lappend out $line
      set line [format "%smax_transition : %.5f;" $indent [expr {$slew / $time_scale}]]
    } elseif {[regexp {timing_type\s*:\s*(setup_rising|hold_rising)\s*;} $line -> kind]} {
      set type [expr {$kind eq "setup_rising" ? "setup" : "hold"}]
    } elseif {[regexp {timing_type\s*:} $line]} {
      set type ""
    }
    if {$type ne "" && [dict exists $deltas $pin $type] &&
        [regexp {^(\s*values\s*\(\s*)(.*)(\)\s*;\s*)$} $line -> head body tail]} {
      set delta [expr {[dict get $deltas $pin $type] / $time_scale}]
      set rows {}
      foreach row [regexp -all -inline {"[^"]*"} $body] {
        set numbers {}
        foreach value [split [string trim $row \"] ,] {
          lappend numbers [format %.5f [expr {[string trim $value] + $delta}]]
        }
        lappend rows "\"[join $numbers ,]\""
      }
      set line "$head[join $rows {, }]$tail"
      dict set changed $pin $type 1
    }
    lappend out $line
  }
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
