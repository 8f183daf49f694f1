# ==============================================================================
# hold_buffers.tcl
# Hold buffers of a routed database by path class
# ==============================================================================
# usage: openroad -exit -no_init scripts/hold_buffers.tcl (HOLD_DB names the
# database, HOLD_OUT the report)

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach file $::env(HOLD_LEFS) { read_lef $file }
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} { string match hold* [$inst getName] }
proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The cell or port that drives a net, through buffers of any kind
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none ""] }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list [[$inst getMaster] getName] [$inst getName]/[[$driver getMTerm] getName]]
    }
    set net [input_net $inst]
  }
  error "hold_buffers: buffer chain longer than 64"
}

# Loads at the end of a chain of hold buffers
proc sinks_of {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend pending $load
      } else {
        lappend sinks [list [[$load getMaster] getName] [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc class_of {source sinks} {
  lassign $source source_kind source_name
  foreach sink $sinks {
    lassign $sink kind name
    if {$kind eq "emp_slice"} { return "into the slices" }
    if {$kind eq "fakeregfile_32x46"} { return "into the register files" }
    if {[regexp {/SI$} $name]} { return "scan stitching" }
    if {[regexp {/SE$} $name]} { return "scan enable" }
  }
  if {$source_kind eq "emp_slice"} { return "out of the slices" }
  if {$source_kind eq "fakeregfile_32x46"} { return "out of the register files" }
  if {$source_kind eq "port"} {
    if {[string match stage* $source_name]} { return "stage inputs" }
    if {[string match ctl_* $source_name]} { return "control inputs" }
    return "other inputs ($source_name)"
  }
  return "core flop to flop"
}

# A chain is counted once, from its first buffer
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set driver_net [input_net $inst]
  set first 1
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set first 0 }
  }
  if {!$first} continue
  set chain 0
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    incr chain
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { lappend pending [$iterm getInst] }
    }
  }
  set class [class_of [source_of $driver_net] [sinks_of $inst]]
  dict incr counts $class $chain
}

set report [open $::env(HOLD_OUT) w]
set counted 0
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "%-36s %6d" $class $count]
  incr counted $count
}
puts $report [format "%-36s %6d" total $total]
close $report
if {$counted != $total} { error "hold_buffers: $counted of $total buffers classed" }
puts "hold_buffers: $total buffers in [dict size $counts] classes, $::env(HOLD_OUT)"
