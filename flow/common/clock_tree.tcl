# ==============================================================================
# clock_tree.tcl
# Clock tree tracing and sizing for both levels
# ==============================================================================

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return ""
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

# One size step, along clock_buffer_sizes for a buffer or along drives 1 to 5
# for a clock gate. Each level's clock_tree.tcl sets clock_buffer_sizes.
proc resize_clock_cell {inst step} {
  global clock_buffer_sizes
  set master [[$inst getMaster] getName]
  if {[regexp {^ICGx(\d)_ASAP7_75t_R$} $master -> drive]} {
    set drive [expr {$drive + $step}]
    if {$drive < 1 || $drive > 5} { return 0 }
    $inst swapMaster [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_R]
    return 1
  }
  if {![regexp {^(BUFx\w+?)_ASAP7_75t_L$} $master -> size]} { return 0 }
  set index [lsearch $clock_buffer_sizes $size]
  if {$index < 0} { return 0 }
  set index [expr {$index + $step}]
  if {$index < 0 || $index >= [llength $clock_buffer_sizes]} { return 0 }
  $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffer_sizes $index]_ASAP7_75t_L]
  return 1
}

# A clock buffer is taken out and its loads are joined to its input net
proc remove_clock_buffer {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}

# The tree builder pads its trees to its own estimate of the gated branches.
# The pads are taken out, and each level builds its branches out to its own
# target instead.
proc remove_delay_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      remove_clock_buffer $inst
      incr removed
    }
  }
  puts "clock: $removed delay buffers removed"
}
