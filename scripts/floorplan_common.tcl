# ==============================================================================
# floorplan_common.tcl
# Database, verdicts and scan trace for the floorplan checks
# ==============================================================================

set odb $::env(CHECK_ODB)
if {![file exists $odb]} {
  puts "FAIL database: $odb does not exist"
  exit 1
}
read_db $odb

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Values that the flow scripts set, read from the scripts themselves
proc read_flow_settings {flow_settings} {
  set setting {}
  foreach {key file pattern} $flow_settings {
    set value ""
    if {[file exists $file]} {
      set handle [open $file]
      foreach line [split [read $handle] "\n"] {
        regexp -- $pattern $line -> value
      }
      close $handle
    }
    dict set setting $key $value
  }
  return $setting
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Follows each chain from scan_in[c] through buffers and inverters to the SI
# pins of the next flop, and ends at scan_out[c]
proc scan_sinks {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}

proc check_scan_chains {chain_count chain_limit} {
  global block cells
  set flop_total 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_total }
  }
  set wrong {}
  set lengths {}
  set visited 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend wrong "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    unset -nocomplain inst
    while {1} {
      set sinks [scan_sinks $net]
      set flops [lsearch -all -inline -index 0 $sinks flop]
      set ports [lsearch -all -inline -index 0 $sinks port]
      if {[llength $flops] == 1} {
        set inst [lindex $flops 0 1]
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || $length > 100000} break
        continue
      }
      if {[llength $flops] == 0 && [llength $ports] == 1} { set ended [lindex $ports 0 1] }
      break
    }
    incr visited $length
    lappend lengths $length
    if {$ended ne "scan_out\[$chain\]"} { lappend wrong "chain $chain ends at '$ended' after $length flops" }
    if {$length > $chain_limit} { lappend wrong "chain $chain holds $length flops" }
    if {[info exists inst] && [regexp {\.(stage1|capture1)(_reg)?(\$\S*)?$} [$inst getName]]} {
      lappend wrong "chain $chain ends on the first synchronizer stage [$inst getName]"
    }
  }
  verdict scan_chains [expr {[llength $wrong] == 0 && $visited == $flop_total}] \
    [format "%d chains of %s flops, %d of %d scan flops stitched%s" $chain_count \
      [join $lengths /] $visited $flop_total \
      [expr {[llength $wrong] ? "; [join [lrange $wrong 0 4] {; }]" : ""}]]
}

# Supply pins on any layer but the given one, or missing, as a list of faults
proc supply_pin_faults {block supply_layer} {
  set faults {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend faults "$name has no pin"
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $supply_layer} { lappend faults "$name on $layer" }
      }
    }
  }
  return $faults
}
