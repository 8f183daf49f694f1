# ==============================================================================
# flat_timing.tcl
# Flat timing and clock tree of the top with its slices
# ==============================================================================
# Run by scripts/flat_timing.py, which sets FLAT_* in the environment and
# writes the slice budgets to $FLAT_OUT/budgets.tcl.

package require json

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set slice_dir $::env(FLAT_SLICE)
set top_dir   $::env(FLAT_TOP)
set out       $::env(FLAT_OUT)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
array set corner_tag {slow SS fast FF typical TT}
set tag $corner_tag($corner)

# ------------------------------------------------------------------------------
# Libraries of this corner
# ------------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt $tag]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# ------------------------------------------------------------------------------
# Netlists and parasitics of both levels
# ------------------------------------------------------------------------------
read_verilog $slice_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design emp_top

set slices [get_cells -filter "ref_name == emp_slice" *]
if {[llength $slices] != 4} {
  error "flat_timing: [llength $slices] slice instances, 4 expected"
}
# The top's parasitics go first. Read after the slices', they left each net
# across a slice edge without its wire past the slice pin: 2,145 drivers
# partly annotated, and a boundary path 47 ps short of the top's own figure.
read_spef $top_dir/parasitics/$tag.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_dir/parasitics/$tag.spef
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: no parasitic annotation summary"
}
if {$partial > 0} {
  error "flat_timing: $partial drivers partly without parasitics"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The top's SDC covers ports and clocks. The slice's SRAM derate is by library
# cell, so it is repeated here for the slices' macros.
#
# The stage and control ports count from the register nearest the mean clock
# arrival of the top's own registers, as in the top's sign-off, where the
# slices and register files are blocks. Read flat, the SDC's at_mean_arrival
# would take the slices' registers into the mean as well (545 ps against the
# top's 498 ps at the late derate in run emp_top r13). The SDC is read once
# without references, the reference registers are picked among the top's
# own registers, and a copy that names them is read over it.
set ::clock_tree_built 0
read_sdc constraints/emp_top.$mode.sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

proc top_register {pin} {
  set cell [get_cells -of_objects $pin]
  if {[string match u_slice* [get_full_name $cell]]} { return 0 }
  return [expr {![string match fake* [get_property $cell ref_name]]}]
}

# Rising-edge registers of the top nearest the mean of (early + late) / 2
proc top_reference {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {![top_register $pin]} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    # Registers that the clock does not reach in this mode have no arrival
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        [string match -nocase *inf* "$early$late"]} continue
    lappend pins [list $pin [expr {($early + $late) / 2.0}]]
  }
  if {![llength $pins]} { error "flat_timing: no top register on $clock" }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 1}]] / [llength $pins]}]
  set ranked [lsort -real -index 1 [lmap entry $pins {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]]
  set pin [lindex $ranked 0 0]
  puts "flat_timing: $clock reference [get_full_name $pin], top mean [format %.1f $mean] ps over [llength $pins] registers"
  return $pin
}

set source [open constraints/emp_top.$mode.sdc]
set text [read $source]
close $source
foreach clock {clk mgmt_clk} {
  set ::port_reference($clock) [top_reference $clock]
  set call "\[at_mean_arrival $clock\]"
  set uses [regexp -all "***=$call" $text]
  if {$uses != 1} { error "flat_timing: $uses uses of at_mean_arrival $clock in the $mode SDC, 1 expected" }
  set text [string map [list $call "\[list -clock $clock -reference_pin \$::port_reference($clock)\]"] $text]
}
set copy [open $out/emp_top.$mode.sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $out/emp_top.$mode.sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------
set summary [open $out/summary.txt w]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $summary "design setup_wns_ps [format %.1f $setup_wns]"
puts $summary "design hold_wns_ps [format %.1f $hold_wns]"
sta::redirect_string_begin
report_checks -path_delay min_max -group_path_count 3 -fields {slew cap} -digits 1
set worst_paths [sta::redirect_string_end]
set report [open $out/worst_paths.rpt w]
puts $report $worst_paths
close $report

# ------------------------------------------------------------------------------
# Boundary paths against the slice budgets
# ------------------------------------------------------------------------------
# budgets.tcl sets budget(PATTERN) {direction min_ps max_ps}
source $out/budgets.tcl

proc budget_of {port} {
  global budget
  foreach pattern [lsort -decreasing [array names budget]] {
    if {[string match $pattern $port]} { return $budget($pattern) }
  }
  return {}
}

# One path through a pin, as parsed JSON, or an empty dict
proc path_through {pin delay} {
  sta::redirect_string_begin
  report_checks -through $pin -path_delay $delay -format json -group_path_count 1
  set text [sta::redirect_string_end]
  if {[string match "*No paths found*" $text]} { return {} }
  set start [string first "\{" $text]
  if {$start < 0} { error "flat_timing: no JSON for [get_full_name $pin]" }
  set checks [dict get [json::json2dict [string range $text $start end]] checks]
  if {[llength $checks] == 0} { return {} }
  return [lindex $checks 0]
}

# Arrival at the boundary: the first point inside the slice for late paths
# into it, the last point inside it for paths out of it. For early paths the
# other side of the boundary is taken. Each choice counts the pin's wire
# against the figure being judged.
proc boundary_arrival {path prefix direction delay} {
  set points [dict get $path source_path]
  set inside_first ""
  set inside_last ""
  set outside_before ""
  set outside_after ""
  foreach point $points {
    set name [dict get $point pin]
    set time [dict get $point arrival]
    if {[string first $prefix $name] == 0} {
      if {$inside_first eq ""} { set inside_first $time }
      set inside_last $time
    } elseif {$inside_first eq ""} {
      set outside_before $time
    } elseif {$outside_after eq ""} {
      set outside_after $time
    }
  }
  if {$inside_first eq ""} { error "flat_timing: path through $prefix has no point inside it" }
  if {$direction eq "input"} {
    return [expr {$delay eq "max" || $outside_before eq "" ? $inside_first : $outside_before}]
  }
  return [expr {$delay eq "max" || $outside_after eq "" ? $inside_last : $outside_after}]
}

# Clock arrival at the slice's own register on a path
proc slice_register_clock {path prefix direction} {
  set key [expr {$direction eq "input" ? "target_clock_path" : "source_clock_path"}]
  set clock_points [dict get $path $key]
  set last [lindex $clock_points end]
  if {[string first $prefix [dict get $last pin]] != 0} { return "" }
  return [dict get $last arrival]
}

# ------------------------------------------------------------------------------
# Clock insertion and skew over every sink of both levels
# ------------------------------------------------------------------------------
# Flops come from the timer's latency report. Each macro's clock pin is read
# from the capture clock path of a check on one of its inputs.
set insertion_limit_ps 600.0
set skew_limit_ps      100.0
set clock_failures 0

# Late arrival of the rising clock at every register and macro clock pin,
# so that insertion and skew are read at one derate. Clock gates are left
# out, since they are no sinks of the tree.
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { error "flat_timing: no clock arrival at [get_full_name $pin]" }
    lappend arrivals $arrival
  }
  return $arrivals
}

set macro_arrivals {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach clock_pin {clk rclk wclk} {
    set pin [get_pins -quiet [get_full_name $macro]/$clock_pin]
    if {[llength $pin] == 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { error "flat_timing: no clock arrival at [get_full_name $pin]" }
    lappend macro_arrivals $arrival
  }
}
set macros [llength $macro_arrivals]

if {$mode eq "func"} {
  foreach clock {clk mgmt_clk} {
    set arrivals [sink_arrivals $clock]
    set registers [llength $arrivals]
    if {$clock eq "clk"} { lappend arrivals {*}$macro_arrivals }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$high - $low}]
    set verdict ok
    if {$high > $insertion_limit_ps || ($clock eq "clk" && $skew > $skew_limit_ps)} {
      set verdict OVER
      incr clock_failures
    }
    puts $summary "clock $clock registers $registers insertion_min_ps [format %.1f $low] insertion_max_ps [format %.1f $high] skew_ps [format %.1f $skew] $verdict"
  }
  puts $summary "clock clk macro_pins $macros"
  if {$macros != 72} {
    puts $summary "clock clk macro pin count $macros, 72 expected OVER"
    incr clock_failures
  }
}

# Mean early and late clock arrival, in seconds, of the registers inside one
# slice (its SRAMs and clock gates left out)
proc slice_register_means {prefix} {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {[string first $prefix [get_full_name $pin]] != 0} continue
    if {[string match {fake*} [get_property [get_cells -of_objects $pin] ref_name]] ||
        [string match {ICG*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set min_rise [get_property $pin arrival_min_rise]
    set max_rise [get_property $pin arrival_max_rise]
    if {![string is double -strict $min_rise] || ![string is double -strict $max_rise] ||
        [string match -nocase *inf* "$min_rise$max_rise"]} continue
    lappend early $min_rise
    lappend late  $max_rise
  }
  if {![llength $late]} { error "flat_timing: no registers inside $prefix" }
  return [list [expr {[tcl::mathop::+ {*}$early] / [llength $early] * 1e-12}] \
               [expr {[tcl::mathop::+ {*}$late] / [llength $late] * 1e-12}]]
}

set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set failures 0
set judged 0
set boundary [open $out/boundary.tsv w]
puts $boundary [join {slice port direction delay figure_ps budget_ps slack_ps} \t]
foreach slice $slices {
  set name [get_full_name $slice]
  set prefix "$name/"
  set records {}
  set clock_arrivals {}

  foreach pin [get_pins -of_objects $slice] {
    set port [string range [get_full_name $pin] [string length $prefix] end]
    set limits [budget_of $port]
    if {$limits eq ""} { continue }
    lassign $limits direction min_ps max_ps
    foreach delay {max min} {
      set path [path_through $pin $delay]
      if {$path eq "" || [dict get $path path_group] ne "clk"} { continue }
      set clock [slice_register_clock $path $prefix $direction]
      if {$clock eq ""} { continue }
      lappend clock_arrivals $clock
      lappend records [list $port $direction $delay $min_ps $max_ps [boundary_arrival $path $prefix $direction $delay] \
        [dict get $path slack]]
    }
  }
  if {[llength $clock_arrivals] == 0} { error "flat_timing: no boundary path of $name reaches a register" }

  # The budgets count from the slice's registers, as in the slice's own
  # sign-off: the mean clock arrival of all its registers, late for max
  # paths and early for min paths
  lassign [slice_register_means $prefix] early late
  puts $summary "$name mean_clock_ps early [format %.1f [expr {$early * 1e12}]] late [format %.1f [expr {$late * 1e12}]] ports [llength $records]"

  array unset worst
  foreach record $records {
    lassign $record port direction delay min_ps max_ps arrival slack
    set mean [expr {$delay eq "max" ? $late : $early}]
    if {$direction eq "input"} {
      set figure [expr {($arrival - $mean) * 1e12}]
    } elseif {$delay eq "max"} {
      set figure [expr {($period + $mean - $slack - $arrival) * 1e12}]
    } else {
      set figure [expr {($mean - $arrival + $slack) * 1e12}]
    }
    set limit [expr {$delay eq "max" ? $max_ps : $min_ps}]
    set over [expr {$delay eq "max" ? $figure > $limit : $figure < $limit}]
    incr judged
    puts $boundary [join [list $name $port $direction $delay [format %.1f $figure] $limit [format %.1f [expr {$slack * 1e12}]]] \t]
    set group "$direction/$delay"
    if {![info exists worst($group)] || ($delay eq "max" ? $figure > [lindex $worst($group) 1] : $figure < [lindex $worst($group) 1])} {
      set worst($group) [list $port $figure $limit]
    }
    if {$over} {
      incr failures
      puts $summary "$name/$port $direction $delay figure_ps [format %.1f $figure] budget_ps $limit OVER"
    }
  }
  foreach group [lsort [array names worst]] {
    lassign $worst($group) port figure limit
    puts $summary "$name worst $group $port figure_ps [format %.1f $figure] budget_ps $limit"
  }
}

puts $summary "judged $judged boundary paths, $failures over budget"
close $summary
close $boundary
if {$judged == 0} { error "flat_timing: no boundary path judged" }
if {$failures > 0 || $clock_failures > 0 || $setup_wns < 0 || $hold_wns < 0} {
  puts "FLAT FAIL $corner $mode: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps, $failures over budget, $clock_failures clock limits missed"
} else {
  puts "FLAT PASS $corner $mode: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps, $judged boundary paths within budget"
}
