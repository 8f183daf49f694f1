# ==============================================================================
# clock_tree.tcl
# Top clock sinks, slice trunk and latency balancing
# ==============================================================================

source flow/common/clock_tree.tcl

# Latencies are nominal arrivals at the slow corner, in ps, counted from the
# clock port's first load
set clock_buffer_sizes {BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set clock_late_derate  1.05

# Name of the clock port above a clock pin, found through buffers and gates
proc clock_source {iterm} {
  global clock_source_cache
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set name [$net getName]
  if {[info exists clock_source_cache($name)]} { return $clock_source_cache($name) }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    set driver [clock_driver $iterm]
    if {$driver ne ""} {
      set input [clock_input [$driver getInst]]
      if {$input ne ""} { set source [clock_source $input] }
    }
  }
  set clock_source_cache($name) $source
  return $source
}

proc clear_clock_sources {} {
  global clock_source_cache
  array unset clock_source_cache
}

# Clock pins of one clock as {iterm kind}: flop, register_file or slice
proc clock_sinks {clock} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "emp_slice"} {
      set pins [list [list [$inst findITerm clk] slice]]
    } elseif {$master eq "fakeregfile_32x46"} {
      set pins [list [list [$inst findITerm wclk] register_file] [list [$inst findITerm rclk] register_file]]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set pins [list [list [$inst findITerm CLK] flop]]
    } else {
      continue
    }
    foreach pin $pins {
      if {[clock_source [lindex $pin 0]] eq $clock} { lappend sinks $pin }
    }
  }
  return $sinks
}

proc pin_arrival {iterm} {
  global clock_late_derate
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[get_property $pin arrival_max_rise] / $clock_late_derate}]
}

proc clock_port_arrival {clock} {
  set arrivals {}
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    lappend arrivals [pin_arrival $iterm]
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Mean arrival of the sinks of some kinds, from the port
proc clock_mean {clock kinds} {
  set origin [clock_port_arrival $clock]
  set sum 0.0
  set count 0
  foreach sink [clock_sinks $clock] {
    lassign $sink iterm kind
    if {$kind ni $kinds} continue
    set sum [expr {$sum + [pin_arrival $iterm] - $origin}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Min, max and mean of the sinks of each kind, from the port
proc clock_report {clock {label ""}} {
  set origin [clock_port_arrival $clock]
  set groups {}
  foreach sink [clock_sinks $clock] {
    lassign $sink iterm kind
    set latency [expr {[pin_arrival $iterm] - $origin}]
    dict lappend groups $kind $latency
    dict lappend groups all $latency
  }
  foreach kind {flop register_file slice all} {
    if {![dict exists $groups $kind]} continue
    set values [lsort -real [dict get $groups $kind]]
    puts [format "clock %s %-8s %-13s %5d sinks: min %6.1f max %6.1f mean %6.1f ps from the port (slow)" \
      $label $clock $kind [llength $values] [lindex $values 0] [lindex $values end] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    # A slice's registers lie the view's insertion delay behind its pin
    if {$kind eq "slice" && [info exists ::slice_view_latency]} {
      puts [format "clock %s %-8s %-13s %5d pins:  min %6.1f max %6.1f ps with the view's %.1f ps" \
        $label $clock slice_leaves [llength $values] [expr {[lindex $values 0] + $::slice_view_latency}] \
        [expr {[lindex $values end] + $::slice_view_latency}] $::slice_view_latency]
    }
  }
}

# Insertion delay that a hardened block's Liberty view gives its clock pin
proc view_clock_latency {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
        $text -> latency]} {
    error "$file gives no clock tree latency"
  }
  return $latency
}

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------
proc clock_cell {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ------------------------------------------------------------------------------
# Delay chain at a root
# ------------------------------------------------------------------------------
# A chain of delay buffers beside the clock port delays the given loads of
# the port's net. Links are added or taken off at the head of the chain, one
# at a time, until the mean of the given sink kinds lies within half a link
# of the target. A second call with the same name trims the same chain.
proc chain_links {name} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${name}_(\\d+)\$" [$inst getName] -> index]} { lappend links [list $index $inst] }
  }
  return [lmap link [lsort -integer -index 0 $links] {lindex $link 1}]
}

proc build_out {clock name loads kinds target delay_buffer step} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set mean [clock_mean $clock $kinds]
    set links [chain_links $name]
    if {$mean < $target - $step / 2.0} {
      set index [expr {[llength $links] ? [regsub {.*_} [[lindex $links end] getName] {}] + 1 : 0}]
      set net [clock_net ${name}_${index}_net]
      if {[llength $links]} {
        set head [$block findInst [[lindex $links end] getName]]
        lassign [$head getLocation] x y
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
      } else {
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
      }
      clock_cell ${name}_$index $delay_buffer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $port_net $net
    } elseif {$mean > $target + $step / 2.0 && [llength $links]} {
      remove_clock_buffer [lindex $links end]
    } else {
      break
    }
    clear_clock_sources
  }
  puts [format "clock: %s, %d delay buffers, mean of %s %.1f ps" $name [llength [chain_links $name]] \
    $kinds $mean]
}

# ------------------------------------------------------------------------------
# Slice trunk
# ------------------------------------------------------------------------------
# An H from the clock port to the four slice clock pins: a root buffer under
# the port, then for each side a centre buffer above the channel between
# slices 1 and 2, a repeater, and one end buffer for each slice between its
# pair. Every branch has the same length and the same buffers, so the four
# pins are reached at the same time.
#
# Each fork lies at the input of two buffers rather than at the output of
# one. In run emp_top r17 the single centre buffer drove both 105 um runs
# (50.5 fF): its stage took 78 ps at SS, 52 ps of it in the wire, and
# handed the repeaters a 166 ps edge; each end buffer drove two 104 um runs
# (42.2 fF, 65 ps, a 108 ps edge). The slice pins came at 293 to 310 ps
# from the clock port, and the latest slice register at 630.6 ps at the
# late derate, over the 600 ps limit.
proc build_trunk {slices buffer y} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set pins {}
  foreach slice $slices {
    set pin [$slice findITerm clk]
    $pin disconnect
    lassign [$pin getAvgXY] - px py
    lappend pins [list $pin [expr {$px / 1000.0}]]
  }
  set pins [lsort -real -index 1 $pins]
  set box [[$block findBTerm clk] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set top [expr {[$box yMin] / 1000.0 - 12.0}]

  set root_net [clock_net clk_trunk_root]
  clock_cell clkbuf_trunk_root $buffer $centre $top $port_net $root_net
  foreach side {west east} first {0 2} sign {-1 1} {
    set pin_a [lindex $pins $first]
    set pin_b [lindex $pins [expr {$first + 1}]]
    set end_x [expr {([lindex $pin_a 1] + [lindex $pin_b 1]) / 2.0}]
    set mid_x [expr {($centre + $end_x) / 2.0}]
    set centre_net [clock_net clk_trunk_centre_$side]
    clock_cell clkbuf_trunk_centre_$side $buffer [expr {$centre + $sign * 2.0}] $y $root_net $centre_net
    set mid_net [clock_net clk_trunk_$side]
    clock_cell clkbuf_trunk_$side $buffer $mid_x $y $centre_net $mid_net
    foreach pin [list $pin_a $pin_b] end {0 1} offset {-2.0 2.0} {
      set end_net [clock_net clk_trunk_${side}_end$end]
      clock_cell clkbuf_trunk_${side}_end$end $buffer [expr {$end_x + $offset}] $y $mid_net $end_net
      [lindex $pin 0] connect $end_net
    }
  }
  clear_clock_sources
  return [$block findInst clkbuf_trunk_root]
}

# ------------------------------------------------------------------------------
# Register file clock taps
# ------------------------------------------------------------------------------
# Each register file clock pin gets a buffer of its own at the pin, fed from
# the input net of the nearest leaf buffer of the core tree, so that it sits
# at the level of the flops around it
proc behind_gate {iterm} {
  set driver [clock_driver $iterm]
  while {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [clock_input $inst]
    if {$input eq ""} { return 0 }
    set driver [clock_driver $input]
  }
  return 0
}

# The register files' clocks are free running, so only leaves that no clock
# gate feeds can serve them
proc hang_register_file_clocks {pins buffer} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [clock_source [$inst findITerm A]] eq "clk" &&
        ![behind_gate [$inst findITerm A]]} {
      lappend leaves $inst
    }
  }
  foreach pin $pins {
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
    set name "clkbuf_rf_[regsub -all {[^A-Za-z0-9]} [[$pin getInst] getName] _]_[[$pin getMTerm] getName]"
    set net [clock_net ${name}_net]
    clock_cell $name $buffer [expr {$x / 1000.0 - 2.0}] [expr {$y / 1000.0}] [[$nearest findITerm A] getNet] $net
    $pin connect $net
  }
  clear_clock_sources
  puts "clock: [llength $pins] register file clock pins hung on the core tree"
}

# A tap drives a macro pin that loads it more than a leaf's flops load the
# leaf, so a tap that lands later than the target by more than the tolerance
# is moved one level up the tree
proc lift_register_file_taps {target tolerance} {
  set block [ord::get_db_block]
  set origin [clock_port_arrival clk]
  set lifted 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_rf_* [$inst getName]]} continue
    set late 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set late [expr {max($late, [pin_arrival $iterm] - $origin - $target)}]
    }
    if {$late <= $tolerance} continue
    set input [$inst findITerm A]
    set driver [clock_driver $input]
    if {$driver eq ""} continue
    set above [clock_input [$driver getInst]]
    if {$above eq "" || [llength [[$above getNet] getBTerms]] > 0} continue
    $input disconnect
    $input connect [$above getNet]
    incr lifted
  }
  clear_clock_sources
  puts "clock: $lifted register file taps lifted one level"
  return $lifted
}

# ------------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------------
# Mean arrival of each clock gate's sinks, and of the sinks behind no gate
# (anchor "free"), for the flops and register files of the core clock
proc branch_means {} {
  set origin [clock_port_arrival clk]
  set sums {}
  foreach sink [clock_sinks clk] {
    lassign $sink iterm kind
    if {$kind eq "slice"} continue
    set anchor free
    set driver [clock_driver $iterm]
    while {$driver ne ""} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set anchor [$inst getName]
        break
      }
      set input [clock_input $inst]
      if {$input eq ""} break
      set driver [clock_driver $input]
    }
    dict lappend sums $anchor [expr {[pin_arrival $iterm] - $origin}]
  }
  set means {}
  dict for {anchor values} $sums {
    dict set means $anchor [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  return $means
}

proc branch_report {{label ""}} {
  dict for {anchor entry} [branch_means] {
    puts [format "clock %s branch %-40s %4d sinks: mean %6.1f ps" $label $anchor [lindex $entry 1] [lindex $entry 0]]
  }
}

# Each gated branch is moved to the target by the gate's size, and by delay
# buffers ahead of the gate where the smallest gate is still early. The free
# sinks are the reference and stay as they are.
proc balance_gates {target tolerance delay_buffer} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {anchor entry} [branch_means] {
      if {$anchor eq "free"} continue
      set offset [expr {[lindex $entry 0] - $target}]
      set gate [$block findInst $anchor]
      if {$offset < -$tolerance} {
        if {[resize_clock_cell $gate -1]} {
          incr moved
          continue
        }
        set input [$gate findITerm CLK]
        set in_net [$input getNet]
        lassign [$gate getLocation] x y
        set name clkdelay_[regsub -all {[^A-Za-z0-9]} $anchor _]_$round
        set net [clock_net ${name}_net]
        $input disconnect
        $input connect $net
        clock_cell $name $delay_buffer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $in_net $net
        while {[resize_clock_cell $gate 1]} {}
        incr moved
      } elseif {$offset > $tolerance} {
        incr moved [resize_clock_cell $gate 1]
      }
    }
    clear_clock_sources
    puts "clock: gate round $round, $moved branches moved"
    if {!$moved} break
  }
}

# ------------------------------------------------------------------------------
# Leaf balancing
# ------------------------------------------------------------------------------
# The builder balances its own model of the tree. On the top's 824 um its
# leaves came out 75 ps apart (471 to 546 ps on the placement estimate, 481
# to 558 ps on global routes, run emp_top r10), and the port registers lay up
# to 67 ps from the mean that the port budgets count from. A late leaf can
# only be made early by a larger parent, which makes its siblings early too:
# sized up alone, the late leaves loaded their parents and stayed late. So
# the leaves are brought up to the late ones instead: each leaf that is early
# is slowed by its own size and then by delay buffers ahead of it, and the
# whole tree is then moved back to the window at its root.

# Mean arrival of the sinks under each leaf driver of a clock, from the port
proc leaf_means {clock} {
  set origin [clock_port_arrival $clock]
  set leaves {}
  foreach sink [clock_sinks $clock] {
    lassign $sink iterm kind
    if {$kind eq "slice"} continue
    set driver [clock_driver $iterm]
    if {$driver eq ""} continue
    dict lappend leaves [[$driver getInst] getName] [expr {[pin_arrival $iterm] - $origin}]
  }
  set means {}
  dict for {name values} $leaves {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc leaf_spread {clock label} {
  set values [lsort -real [dict values [leaf_means $clock]]]
  set count [llength $values]
  puts [format "clock %s %s leaves: %d, means %.1f to %.1f ps (5%% to 95%%: %.1f to %.1f)" $label $clock \
    $count [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 20}]] \
    [lindex $values [expr {$count - 1 - $count / 20}]]]
}

# Leaf mean at a fraction of the leaves, from the earliest
proc leaf_quantile {clock fraction} {
  set values [lsort -real [dict values [leaf_means $clock]]]
  return [lindex $values [expr {int(round($fraction * ([llength $values] - 1)))}]]
}

# Delay buffers already ahead of a cell
proc delay_depth {inst} {
  set depth 0
  set driver [clock_driver [clock_input $inst]]
  while {$driver ne "" && [string match clkleafdelay* [[$driver getInst] getName]]} {
    incr depth
    set driver [clock_driver [clock_input [$driver getInst]]]
  }
  return $depth
}

# One round: every leaf earlier than target - tolerance moves one step: by
# one more delay buffer ahead of it while it is early by more than a buffer's
# delay (at most max_depth), else by one size down. A leaf that has been moved
# and is later than target + tolerance goes one size up again. Returns the
# number of moves.
proc balance_leaves_round {clock target tolerance delay_buffer max_depth buffer_delay} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name mean} [leaf_means $clock] {
    set offset [expr {$mean - $target}]
    if {abs($offset) <= $tolerance} continue
    set inst [$block findInst $name]
    if {$offset > 0} {
      if {[dict exists $::leaf_resized $name]} {
        incr moved [resize_clock_cell $inst 1]
      }
      continue
    }
    dict set ::leaf_resized $name 1
    set depth [delay_depth $inst]
    if {(-$offset < $buffer_delay || $depth >= $max_depth) && [resize_clock_cell $inst -1]} {
      incr moved
      continue
    }
    if {$depth >= $max_depth} continue
    set input [clock_input $inst]
    set in_net [$input getNet]
    lassign [$inst getLocation] x y
    while {[$block findInst clkleafdelay_[incr ::leaf_delay_count]] ne "NULL"} {}
    set index $::leaf_delay_count
    set net [clock_net clkleafdelay_${index}_net]
    $input disconnect
    $input connect $net
    clock_cell clkleafdelay_$index $delay_buffer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $in_net $net
    incr moved
  }
  clear_clock_sources
  return $moved
}
set ::leaf_resized {}
set ::leaf_delay_count 0

# Rounds until no leaf moves. estimate is the estimate_parasitics argument.
proc balance_leaves {clock target tolerance delay_buffer max_depth buffer_delay estimate} {
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics $estimate
    set moved [balance_leaves_round $clock $target $tolerance $delay_buffer $max_depth $buffer_delay]
    puts "clock: leaf round $round, $moved leaves moved"
    if {!$moved} break
  }
}
