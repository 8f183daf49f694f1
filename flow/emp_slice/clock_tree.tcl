# ==============================================================================
# clock_tree.tcl
# Clock sinks, SRAM clock taps and latency balancing
# ==============================================================================

source flow/common/clock_tree.tcl

set clock_buffer_sizes {BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

# Register and SRAM clock pins, each as {iterm kind}
proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
      if {[$iterm getNet] ne "NULL"} { lappend sinks [list $iterm sram] }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend sinks [list [$inst findITerm CLK] flop]
    }
  }
  return $sinks
}

# Midway between the early and the late arrival of the rising clock at the
# slow corner, as sign-off measures latency, in ps
proc pin_arrival {iterm} {
  sta::find_timing_cmd 0
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set ends {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ clk \^} [$path tag]]} continue
      set time [$path arrival]
      if {![dict exists $ends $side]} {
        dict set ends $side $time
      } else {
        dict set ends $side [tcl::mathfunc::$side [dict get $ends $side] $time]
      }
    }
    $paths finish
  }
  return [expr {([dict get $ends min] + [dict get $ends max]) / 2 * 1e12}]
}

# Arrival at the clock port's first load, taken as the arrival at the pin
proc clock_port_arrival {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  set arrivals {}
  foreach iterm [$net getITerms] {
    lappend arrivals [pin_arrival $iterm]
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Min, max and mean of the sinks of each kind, from the pin
proc clock_report {{label ""}} {
  set origin [clock_port_arrival]
  set groups {}
  foreach sink [clock_sinks] {
    lassign $sink iterm kind
    set latency [expr {[pin_arrival $iterm] - $origin}]
    dict lappend groups $kind $latency
    dict lappend groups all $latency
  }
  foreach kind {flop sram all} {
    if {![dict exists $groups $kind]} continue
    set values [lsort -real [dict get $groups $kind]]
    puts [format "clock %s %-5s %5d sinks: min %6.1f max %6.1f mean %6.1f ps from the pin (slow)" \
      $label $kind [llength $values] [lindex $values 0] [lindex $values end] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# Mean, min and max of the leaf means below each branch head, from the pin
proc clock_branch_report {{label ""}} {
  set origin [clock_port_arrival]
  set leaves [clock_leaves]
  set block [ord::get_db_block]
  dict for {head entry} [branch_anchors $leaves] {
    lassign $entry sum count
    set means {}
    dict for {name leaf} $leaves {
      if {$head in [lindex $leaf 3]} {
        lappend means [expr {[lindex $leaf 0] / [lindex $leaf 1] - $origin}]
      }
    }
    set means [lsort -real $means]
    puts [format "clock %s branch %-34s %-20s %4d sinks: mean %6.1f, leaves %6.1f to %6.1f ps" $label $head \
      [[[$block findInst $head] getMaster] getName] $count [expr {$sum / $count - $origin}] \
      [lindex $means 0] [lindex $means end]]
  }
}

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own at the pin, fed from the input
# net of the nearest leaf buffer, so that it sits at the level of the leaves.
# Only leaves of the free-running clock qualify: a leaf behind a clock gate
# would gate the SRAM with it.
proc hang_sram_clocks {srams buffer} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set leaves {}
  dict for {name entry} [clock_leaves] {
    if {[lindex $entry 2] eq "free" && [string match clkbuf_leaf_* $name]} {
      lappend leaves [$block findInst $name]
    }
  }
  foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] - x y
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]} [$sram getName] _]"
    set tap [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$tap findITerm A] connect [[$nearest findITerm A] getNet]
    [$tap findITerm Y] connect $net
    $pin connect $net
    set box [$sram getBBox]
    set side [expr {abs($x - [$box xMax]) < abs($x - [$box xMin]) ? 1 : -1}]
    $tap setLocation [expr {$x + $side * 2000}] [expr {$y - 1000}]
    $tap setPlacementStatus PLACED
    puts [format "clock: %s on %s beside %s" [$sram getName] $name [$nearest getName]]
  }
}

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------
# Sinks by leaf driver and the path of each leaf up to the root:
# leaf name -> {sum count branch {leaf parent ... root}}
proc clock_leaves {} {
  set leaves {}
  foreach sink [clock_sinks] {
    set iterm [lindex $sink 0]
    set driver [clock_driver $iterm]
    if {$driver eq ""} continue
    set leaf [$driver getInst]
    set name [$leaf getName]
    set arrival [pin_arrival $iterm]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] sum count branch path
      dict set leaves $name [list [expr {$sum + $arrival}] [expr {$count + 1}] $branch $path]
      continue
    }
    set branch free
    set path {}
    set inst $leaf
    while {$inst ne ""} {
      lappend path [$inst getName]
      if {$branch eq "free" && [string match ICG* [[$inst getMaster] getName]]} {
        set branch [$inst getName]
      }
      set input [clock_input $inst]
      if {$input eq ""} break
      set driver [clock_driver $input]
      set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    }
    dict set leaves $name [list $arrival 1 $branch $path]
  }
  return $leaves
}

# Siblings under each clock buffer of one branch are brought to their group's
# mean by sizing them one step a round. Gates and delay buffers are left to
# the branch step.
proc balance_siblings {tolerance} {
  set block [ord::get_db_block]
  set leaves [clock_leaves]
  set sums {}
  set parents {}
  set labels {}
  dict for {name entry} $leaves {
    lassign $entry sum count branch path
    set child ""
    foreach cell $path {
      if {[dict exists $sums $cell]} {
        lassign [dict get $sums $cell] cell_sum cell_count
      } else {
        set cell_sum 0.0
        set cell_count 0
      }
      dict set sums $cell [list [expr {$cell_sum + $sum}] [expr {$cell_count + $count}]]
      dict set labels $cell $branch 1
      if {$child ne ""} { dict set parents $cell $child 1 }
      set child $cell
    }
  }
  set resized 0
  dict for {parent children} $parents {
    if {[dict size $children] < 2 || [dict size [dict get $labels $parent]] > 1} continue
    lassign [dict get $sums $parent] parent_sum parent_count
    set mean [expr {$parent_sum / $parent_count}]
    foreach child [dict keys $children] {
      if {[string match clkdelay* $child]} continue
      set inst [$block findInst $child]
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      lassign [dict get $sums $child] child_sum child_count
      set offset [expr {$child_sum / $child_count - $mean}]
      if {abs($offset) > $tolerance} {
        incr resized [resize_clock_cell $inst [expr {$offset > 0 ? 1 : -1}]]
      }
    }
  }
  return $resized
}

# Anchor of each branch: its clock gate, or for the free registers the highest
# cell that feeds them alone. anchor name -> {sum count}
proc branch_anchors {leaves} {
  set labels {}
  dict for {name entry} $leaves {
    lassign $entry sum count branch path
    foreach cell $path { dict set labels $cell $branch 1 }
  }
  set anchors {}
  dict for {name entry} $leaves {
    lassign $entry sum count branch path
    if {$branch ne "free"} {
      set anchor $branch
    } else {
      set anchor ""
      foreach cell $path {
        if {[dict size [dict get $labels $cell]] > 1} break
        if {![string match clkdelay* $cell]} { set anchor $cell }
      }
    }
    if {[dict exists $anchors $anchor]} {
      lassign [dict get $anchors $anchor] anchor_sum anchor_count
    } else {
      set anchor_sum 0.0
      set anchor_count 0
    }
    dict set anchors $anchor [list [expr {$anchor_sum + $sum}] [expr {$anchor_count + $count}]]
  }
  return $anchors
}

proc delay_chain_above {inst} {
  set driver [clock_driver [clock_input $inst]]
  if {$driver eq ""} { return "" }
  set above [$driver getInst]
  if {[string match clkdelay* [$above getName]]} { return $above }
  return ""
}

# The cells that size a branch: the buffer right under its anchor, where the
# anchor drives that one buffer alone, then the anchor itself
proc branch_knobs {anchor} {
  set knobs {}
  foreach iterm [$anchor getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal]} { lappend loads [$load getInst] }
    }
    if {[llength $loads] == 1 && [string match BUFx* [[[lindex $loads 0] getMaster] getName]]} {
      lappend knobs [lindex $loads 0]
    }
  }
  lappend knobs $anchor
  return $knobs
}

# Each branch is moved to the target at its anchor: by the sizes of its knobs
# one step a round, and by a delay buffer more or less above it once the
# knobs are at the end of their range. A branch may change its delay chain
# four times at most, so that it cannot swing for ever.
proc balance_branches {target tolerance delay_buffer} {
  global clock_chain_moves
  set block [ord::get_db_block]
  set goal [expr {$target + [clock_port_arrival]}]
  set moved 0
  dict for {anchor entry} [branch_anchors [clock_leaves]] {
    lassign $entry sum count
    set offset [expr {$sum / $count - $goal}]
    if {abs($offset) <= $tolerance} continue
    set inst [$block findInst $anchor]
    set knobs [branch_knobs $inst]
    set step [expr {$offset > 0 ? 1 : -1}]
    set sized 0
    foreach knob $knobs {
      if {[resize_clock_cell $knob $step]} {
        set sized 1
        break
      }
    }
    if {$sized} {
      incr moved
      continue
    }
    if {![info exists clock_chain_moves($anchor)]} { set clock_chain_moves($anchor) 0 }
    if {$clock_chain_moves($anchor) >= 4} continue
    if {$step < 0} {
      lassign [$inst getLocation] x y
      set input [clock_input $inst]
      set pin [get_pins "$anchor/[[$input getMTerm] getName]"]
      estimate_parasitics -placement
      set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkdelay]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    } else {
      set chain [delay_chain_above $inst]
      if {$chain eq ""} continue
      remove_clock_buffer $chain
    }
    incr clock_chain_moves($anchor)
    incr moved
  }
  return $moved
}

# Target and tolerances are from the pin, in ps. Each pass ends with the
# moved cells legalized, and the next pass starts from their legal places.
proc balance_clock {target branch_tolerance sibling_tolerance delay_buffer} {
  for {set pass 0} {$pass < 4} {incr pass} {
    for {set round 0} {$round < 6} {incr round} {
      estimate_parasitics -placement
      set resized [balance_siblings $sibling_tolerance]
      puts "clock: pass $pass sibling round $round, $resized cells resized"
      if {!$resized} break
    }
    set total 0
    for {set round 0} {$round < 24} {incr round} {
      estimate_parasitics -placement
      set moved [balance_branches $target $branch_tolerance $delay_buffer]
      puts "clock: pass $pass branch round $round, $moved branches moved"
      incr total $moved
      if {!$moved} break
    }
    detailed_placement
    estimate_parasitics -placement
    clock_branch_report "pass $pass"
    if {!$total && !$resized} break
  }
}
