# ==============================================================================
# scan_chains.tcl
# Chain stitching by location after global placement
# ==============================================================================

# Scan flops of the block, each as {instance x y clock_port}. The clock port is
# found by walking back from CLK through clock gates and buffers.
proc scan_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y [clock_source [[$inst findITerm CLK] getNet]]]
  }
  return $flops
}

proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Flops in chains of about equal length: vertical strips from west to east,
# each walked from north to south in bands of ten rows, alternating direction
proc chain_order {flops chains} {
  set by_x [lsort -integer -index 1 $flops]
  set total [llength $by_x]
  set order {}
  set band [expr {int(2.70 * [[ord::get_db_block] getDefUnits])}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($chain * $total) / $chains}]
    set last  [expr {(($chain + 1) * $total) / $chains - 1}]
    set keyed {}
    foreach flop [lrange $by_x $first $last] {
      set row [expr {[lindex $flop 2] / $band}]
      set along [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend keyed [list [expr {-$row}] $along [lindex $flop 0]]
    }
    set strip {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend strip [lindex $entry 2]
    }
    lappend order $strip
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# The scan output port is tied low in RTL through a port buffer: the buffer is
# kept and its input is moved to the chain's last flop
proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set input [[$iterm getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
      }
    }
    $bterm disconnect
  }
  $bterm connect $net
}

# Stitches one chain a list of flops, from scan_in[index] to scan_out[index]
proc stitch_chain {index flops} {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  drive_scan_out "scan_out\[$index\]" $previous
  puts [format "scan chain %2d: %4d flops" $index [llength $flops]]
}
