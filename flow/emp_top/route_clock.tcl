# ==============================================================================
# route_clock.tcl
# Clock balancing on global routes: leaves, slice pins and roots
# ==============================================================================

# Routed, the tree is not the one that was balanced on the placement
# estimate: in run emp_top r10 the flops spread from 481 to 558 ps, and the
# four slice clock pins, equal on the estimate, from 253 to 290 ps. Each
# move here is legalized and routed again before the next is judged. Uses
# the procedures of clock_tree.tcl.

# A leaf move's nets are routed incrementally. The incremental router can
# end on a little congestion that the full route had solved (GRT-0116, seen
# in a trial on the slice pins' stubs), so it is allowed here, and the
# stage's last report gives the overflow that detailed routing starts from.
#
# The incremental router also gives the nets that it routes again the
# signal layers: in run r14 it put the slice pins 20 to 35 ps later than the
# full route did, and the core was aimed at those. A move of the trunk or of
# a root chain is therefore judged on a full route.
proc routed_move {script {route incremental}} {
  if {$route eq "full"} {
    set result [uplevel 1 $script]
    detailed_placement
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    return $result
  }
  global_route -start_incremental
  set result [uplevel 1 $script]
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  return $result
}

# Leaves: brought up to the target, as on the placement estimate
proc routed_leaves {target rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set moved [routed_move {balance_leaves_round clk $target 6.0 BUFx2_ASAP7_75t_L 4 16.0}]
    puts "clock: routed leaf round $round, $moved leaves moved"
    if {!$moved} break
  }
}

# Root chain: links are added or taken off at its head until the mean of the
# given sink kinds lies within half a link of the target
proc routed_build_out {clock name kinds target delay_buffer step} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  for {set round 0} {$round < 8} {incr round} {
    set mean [clock_mean $clock $kinds]
    set links [chain_links $name]
    if {$mean > $target + $step / 2.0 && [llength $links]} {
      routed_move {remove_clock_buffer [lindex $links end]} full
    } elseif {$mean < $target - $step / 2.0 && [llength $links]} {
      routed_move {
        set head [lindex $links end]
        set index [expr {[regsub {.*_} [$head getName] {}] + 1}]
        set net [clock_net ${name}_${index}_net]
        lassign [$head getLocation] x y
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        clock_cell ${name}_$index $delay_buffer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $port_net $net
      } full
    } else {
      break
    }
    clear_clock_sources
  }
  set mean [clock_mean $clock $kinds]
  puts [format "clock: %s on routes, %d delay buffers, mean of %s %.1f ps" $name \
    [llength [chain_links $name]] $kinds $mean]
}

# Slice pins: each gets a buffer of its own in the trunk's row, above its
# pin, so that the trunk's ends drive it along the row and it drives one
# upright stub on M5. The four buffers are sized so that every pin comes
# within the tolerance of the latest.
proc slice_pin_arrivals {} {
  set origin [clock_port_arrival clk]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "emp_slice"} continue
    dict set arrivals [$inst getName] [expr {[pin_arrival [$inst findITerm clk]] - $origin}]
  }
  return $arrivals
}

proc slice_pin_buffers {buffer row_y} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "emp_slice"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set name clkbuf_slicepin_[$inst getName]
    if {[$block findInst $name] ne "NULL"} continue
    lassign [$pin getAvgXY] - x y
    set out [clock_net ${name}_net]
    $pin disconnect
    $pin connect $out
    clock_cell $name $buffer [expr {$x / 1000.0}] $row_y $net $out
  }
  clear_clock_sources
}

proc routed_slice_pins {tolerance rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [slice_pin_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set moves {}
    dict for {slice arrival} $arrivals {
      if {$latest - $arrival > $tolerance} { lappend moves $slice }
    }
    puts [format "clock: slice pins %s" [join [lmap {s a} $arrivals {format "%s %.1f" $s $a}] ", "]]
    if {![llength $moves]} break
    set moved [routed_move {
      set count 0
      foreach slice $moves {
        incr count [resize_clock_cell [$block findInst clkbuf_slicepin_$slice] -1]
      }
      set count
    } full]
    clear_clock_sources
    if {!$moved} break
  }
}

# ------------------------------------------------------------------------------
# Clock guides and port registers
# ------------------------------------------------------------------------------
# Guide length below the clock layers on every clock net that drives another
# clock buffer (the trunk, the chains and the upper tree). Leaf nets reach
# their sinks on M2 and M3 and are left out.
proc clock_guide_report {} {
  set block [ord::get_db_block]
  set total 0.0
  set worst {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match *leaf* [$net getName]]} continue
    set drives_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk* [[$iterm getInst] getName]]} { set drives_buffer 1 }
    }
    if {!$drives_buffer} continue
    set low 0.0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M2 M3}} continue
      set box [$guide getBox]
      set low [expr {$low + max([$box dx], [$box dy]) / 1000.0}]
    }
    set total [expr {$total + $low}]
    if {$low > 20.0} { lappend worst [list [$net getName] $low] }
  }
  puts [format "clock: %.1f um of upper tree guides on M2 and M3" $total]
  foreach entry [lsort -real -decreasing -index 1 $worst] {
    puts [format "clock:   %s %.1f um on M2 and M3" {*}$entry]
  }
}

# Clock arrival at the registers that each stage's ports reach through
# buffers, inverters and at most two other gates, from the port
proc port_registers {net direction} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "input" && ![$iterm isInputSignal]} continue
      if {$direction eq "output" && ![$iterm isOutputSignal]} continue
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found $inst
        continue
      }
      if {[regexp {^(ICG|fake|emp_)} $master]} continue
      set next [expr {[regexp {^(BUF|INV|HB)} $master] ? $depth : $depth + 1}]
      if {$next > 2} continue
      foreach other [$inst getITerms] {
        if {($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal])} {
          if {[$other getNet] ne "NULL"} { lappend pending [list [$other getNet] $next] }
        }
      }
    }
  }
  return $found
}

proc port_register_report {} {
  set block [ord::get_db_block]
  set origin [clock_port_arrival clk]
  for {set stage 0} {$stage < 4} {incr stage} {
    set registers {}
    foreach bterm [$block getBTerms] {
      if {![string match "stage${stage}_*" [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
      set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
      lappend registers {*}[port_registers [$bterm getNet] $direction]
    }
    set arrivals {}
    foreach inst [lsort -unique $registers] {
      lappend arrivals [expr {[pin_arrival [$inst findITerm CLK]] - $origin}]
    }
    if {![llength $arrivals]} { error "port_register_report: no registers behind stage $stage" }
    set arrivals [lsort -real $arrivals]
    puts [format "clock: stage %d port registers %d: min %.1f max %.1f mean %.1f ps from the port" $stage \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}

# ------------------------------------------------------------------------------
# Core against slices on the extraction
# ------------------------------------------------------------------------------
# The core chain gains or loses links at its head until the core sinks' mean
# lies within half a link of the slice registers (the slice pins plus the
# view's insertion). The nets changed here are routed by the ECO's own
# detailed route, so each step is judged with the link's delay alone.
proc align_core_to_slices {name delay_buffer step} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set slices [expr {[clock_mean clk {slice}] + $::slice_view_latency}]
  set core [clock_mean clk {flop register_file}]
  set links [expr {round(($slices - $core) / $step)}]
  puts [format "clock: core sinks %.1f ps, slice registers %.1f ps, %+d links" $core $slices $links]
  for {} {$links > 0} {incr links -1} {
    set chain [chain_links $name]
    if {![llength $chain]} { error "align_core_to_slices: no chain $name to extend" }
    set head [lindex $chain end]
    set index [expr {[regsub {.*_} [$head getName] {}] + 1}]
    set net [clock_net ${name}_${index}_net]
    lassign [$head getLocation] x y
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    clock_cell ${name}_$index $delay_buffer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $port_net $net
  }
  for {} {$links < 0} {incr links} {
    set chain [chain_links $name]
    if {![llength $chain]} break
    set head [lindex $chain end]
    set input [[$head findITerm A] getNet]
    remove_clock_buffer $head
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
  }
  clear_clock_sources
}
