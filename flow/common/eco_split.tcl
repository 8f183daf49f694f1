# ==============================================================================
# eco_split.tcl
# Last ECO round of a level: far loads of long wires
# ==============================================================================
# The resizer times a net that it changes with no wire at all (EST-0027), so
# a round's repair can leave a cell at the far end of a long route and read
# it as sound. In run emp_top r28 the third round cloned a BUFx4
# (clone28921) next to eight flops of u_port2.u_input, on net26734, which a
# BUFx24 at x = 509 um drives to 68 loads between x = 483 and 503 um. The
# router laid that net as one chain of 75 resistor segments from pin to pin,
# 2.39 kOhm from the driver to the clone's input, which then saw 75.3 ps of
# wire and a 227 ps edge on the final extraction: setup read -54.3 ps at SS
# where the round had repaired to +9.5 ps. In the slice's build of commit
# eda423b the sizing round's reroute left the reset net's 56-load branch
# 52.8 ps of wire from place4290 to _21783_/C, and setup read -3.4 ps.
#
# The round reads the previous round's extraction (ECO_FROM, with its SPEF)
# and saves ECO_STAGE. On each setup path under the margin at SS it finds
# the net stage with the most wire delay. If that is over the bound, the
# loads of that net whose edge is slower than halfway between the driver's
# and the path's load move, in runs of at most 16, to new buffers at their
# centres, driven from the net. Each buffer takes the drive that leaves the
# worst setup slack best, without taking hold at either corner below its
# floor. Only the new buffers move in legalization, and the nets on them are
# routed again. The round's own figures leave out the wires of the nets that
# it changes; the final stage's extraction is the one that counts.

source flow/common/setup.tcl
source flow/$level/clock_tree.tcl
source flow/emp_slice/route_report.tcl
set ::clock_tree_built 1
set from  $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
read_db $build/$from.odb
set block [ord::get_db_block]

# Extracted in a session of its own (flow/emp_slice/extract.tcl); read before
# the SDC, so that it picks its reference register as sign-off does, and
# again after it for the SDC's loads
proc annotate {} {
  global build corners from
  foreach corner $corners {
    read_spef -corner $corner $build/$from.spef
  }
}
annotate
read_constraints
annotate
report_routed_stage ${stage}_before

set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Far loads
# ------------------------------------------------------------------------------
# Setup to 8 ps at SS, as the rounds before ask ahead of their reroutes; a stage
# of 20 ps of wire or more is split. Hold stays at or above 10 ps at each
# corner, or, where it is already below that, no lower than it was.
set setup_margin 8.0
set wire_bound   20.0
set hold_floor   10.0
set group_size   16
set buffer_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc hold_worst {} {
  set worst 1e9
  foreach corner $::corners {
    set worst [expr {min($worst, [worst_slack -corner $corner -min])}]
  }
  return $worst
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The stage of a path with the most wire delay: its load pin, the delay
# from the driver's output to that pin, and the driver's output pin
proc longest_wire {path} {
  set longest {}
  set previous ""
  set previous_time 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne "" && [string first / [get_full_name $pin]] >= 0 &&
        [get_property $pin direction] eq "input" &&
        [get_property $previous direction] ne "input"} {
      set wire [expr {$time - $previous_time}]
      if {$longest eq "" || $wire > [lindex $longest 1]} {
        set longest [list $pin $wire $previous]
      }
    }
    set previous $pin
    set previous_time $time
  }
  return $longest
}

set count 0
set split 0
set stuck {}
for {set step 0} {$step < 50} {incr step} {
  set wns [worst_slack -corner slow -max]
  if {$wns >= $setup_margin} break
  set path ""
  foreach candidate [find_timing_paths -corner slow -path_delay max -group_path_count 50 -slack_max $setup_margin] {
    set end [get_full_name [get_property $candidate endpoint]]
    if {[lsearch -exact $stuck $end] < 0} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} break
  # A path object lasts only until the next timing query
  set end_pin [get_property $path endpoint]
  set end [get_full_name $end_pin]
  set before [get_property $path slack]
  set longest [longest_wire $path]
  if {$longest eq "" || [lindex $longest 1] < $wire_bound} {
    puts [format "$stage: %s at %.1f ps: no stage with %.0f ps of wire" $end $before $wire_bound]
    lappend stuck $end
    continue
  }
  lassign $longest load wire driver
  set load_term [sta::sta_to_db_pin $load]
  set net [$load_term getNet]
  set limit [expr {([pin_slew $driver] + [pin_slew $load]) / 2.0}]
  set far {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[pin_slew [get_pins [$iterm getName]]] >= $limit} { lappend far $iterm }
  }
  # A buffer helps only where it takes loads off the wire: it is not put on
  # a single far load, nor on every load of the net
  if {[llength $far] < 2 || [llength $far] == $loads} {
    puts [format "$stage: %s at %.1f ps: %d of %d loads of %s are far, not split" \
      $end $before [llength $far] $loads [$net getName]]
    lappend stuck $end
    continue
  }
  set hold_limit [expr {min([hold_worst], $hold_floor)}]

  # The far loads go in runs of at most 16 along the longer side of their
  # box, each run on a buffer of its own at its centre
  set xs [lmap iterm $far {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $far {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $far]
  set runs [expr {([llength $sorted] + $group_size - 1) / $group_size}]
  set buffers {}
  for {set run 0} {$run < $runs} {incr run} {
    set first [expr {$run * [llength $sorted] / $runs}]
    set last [expr {($run + 1) * [llength $sorted] / $runs - 1}]
    set group [lrange $sorted $first $last]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] - px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {round($x / double([llength $group]))}]
    set y [expr {round($y / double([llength $group]))}]
    set name split_${stage}_$count
    incr count
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_sizes 0]] $name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend buffers [list $name $inst $output $group $x $y]
  }

  # Each buffer in turn takes the drive that leaves the worst setup slack
  # best, the smallest where they tie
  set kept 1
  foreach buffer $buffers {
    lassign $buffer name inst output group x y
    set best ""
    set best_wns -1e9
    foreach size $buffer_sizes {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
      set after [worst_slack -corner slow -max]
      if {$after > $best_wns + 0.05 && [hold_worst] >= $hold_limit} {
        set best $size
        set best_wns $after
      }
    }
    if {$best eq ""} {
      set kept 0
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
    puts [format "$stage: %d loads of %s moved to %s (%s) at (%.1f, %.1f)" \
      [llength $group] [$net getName] $name $best [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  # A split that does not lift its own path by half a picosecond is undone
  set after_end [get_property [lindex [find_timing_paths -to $end_pin -corner slow -path_delay max] 0] slack]
  if {$kept && $after_end < $before + 0.5} {
    set kept 0
    set reason [format "its path reads %.1f ps with the buffers" $after_end]
  } else {
    set reason "no drive keeps hold"
  }
  if {!$kept} {
    # The loads go back to the net
    foreach buffer $buffers {
      lassign $buffer name inst output group
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    puts [format "$stage: %s at %.1f ps: %s not split, %s" $end $before [$net getName] $reason]
    lappend stuck $end
    continue
  }
  puts [format "$stage: %s at %.1f ps, %.1f ps of wire to %s: %d of %d loads of %s on %d buffers, worst setup %.1f ps" \
    $end $before $wire [get_full_name $load] [llength $far] $loads \
    [$net getName] [llength $buffers] [worst_slack -corner slow -max]]
  incr split
}
puts [format "$stage: %d nets split on %d buffers, setup %.1f ps at SS, hold %.1f ps" \
  $split $count [worst_slack -corner slow -max] [hold_worst]]

# ------------------------------------------------------------------------------
# Legalization of the new buffers
# ------------------------------------------------------------------------------
# Unchanged cells are locked, so that only new cells move; a new cell keeps
# a site clear on each side, as in the other rounds (DRT-1231)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $locations [$inst getName]]} { lappend added [$inst getName] }
}
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Every net on a new or moved cell loses its wires and is routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] &&
      [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
source flow/common/eco_access.tcl
reroute_nets $changed

detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $build/reports/${stage}_route_drc.rpt
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/${stage}_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
global_connect
save_stage $stage
