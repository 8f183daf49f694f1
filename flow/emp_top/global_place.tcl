# ==============================================================================
# global_place.tcl
# Top global placement, scan stitching and repair
# ==============================================================================

source flow/common/setup.tcl
source flow/common/scan_chains.tcl
source flow/common/reports.tcl
load_stage scan

# ------------------------------------------------------------------------------
# Placement guides
# ------------------------------------------------------------------------------
# A guide holds one unit's cells to a box during global placement alone. It
# is made here because scan replacement rebuilds the flops, and removed after
# global placement: the legalizer would keep repair buffers out of it, and
# check_placement stops on a region (vector range check).
set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set die         [$block getDieArea]
set band_bottom [expr {[[[ord::get_db] findMaster emp_slice] getHeight] + round(1.08 * $dbu)}]
set guides      {}

proc guide {name pattern x_min y_min x_max y_max} {
  global block guides dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_min)}] [expr {round($y_min)}] \
    [expr {round($x_max)}] [expr {round($y_max)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
  lappend guides $region $group
  puts [format "guide %-12s %4d cells, x %.1f to %.1f um" $name [llength [$group getInsts]] \
    [expr {$x_min / $dbu}] [expr {$x_max / $dbu}]]
}

proc mean_x {boxes} {
  set sum 0.0
  foreach box $boxes {
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  return [expr {$sum / [llength $boxes]}]
}

# Each lane's middle registers stand at the midpoint between its port's pins
# and its slice's pins for that port, in the lowest 24 um of the band, where
# the lanes run
for {set port 0} {$port < 4} {incr port} {
  set port_boxes {}
  foreach bterm [$block getBTerms] {
    if {[string match stage${port}_* [$bterm getName]]} {
      lappend port_boxes [$bterm getBBox]
    }
  }
  for {set slice 0} {$slice < 4} {incr slice} {
    set lane_boxes {}
    foreach iterm [[$block findInst u_slice$slice] getITerms] {
      if {[string match lane${port}_* [[$iterm getMTerm] getName]]} {
        lappend lane_boxes [$iterm getBBox]
      }
    }
    set middle [expr {([mean_x $port_boxes] + [mean_x $lane_boxes]) / 2}]
    guide lane_p${port}_s$slice u_lane_p${port}_s$slice.* \
      [expr {$middle - 5.0 * $dbu}] [expr {$band_bottom + 2.0 * $dbu}] \
      [expr {$middle + 5.0 * $dbu}] [expr {$band_bottom + 26.0 * $dbu}]
  }
}

# The core side of the control port stands at the centre of the band, above
# the channel between slices 1 and 2 and clear of the lanes, so that the
# write bus reaches every slice within about 340 um
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
guide core_ctl u_core_ctl.* \
  [expr {$centre - 50.0 * $dbu}] [expr {$band_bottom + 28.0 * $dbu}] \
  [expr {$centre + 50.0 * $dbu}] [expr {$band_bottom + 58.0 * $dbu}]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The band above the slices is sparsely filled, so a moderate target density
# keeps each port's logic together under its pins
global_placement -timing_driven -density 0.50 -pad_left 1 -pad_right 1

foreach {region group} $guides {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains 0 to 9 hold the core flops and chain 10 the management flops. The
# slice chains pass from their ports to the slices untouched.
set core_chains 10
set core_flops  {}
set mgmt_flops  {}
foreach flop [scan_flops] {
  switch -- [lindex $flop 3] {
    clk      { lappend core_flops $flop }
    mgmt_clk { lappend mgmt_flops $flop }
    default  { error "[[lindex $flop 0] getName] is clocked from '[lindex $flop 3]'" }
  }
}
set chains [chain_order $core_flops $core_chains]
lappend chains {*}[chain_order $mgmt_flops 1]

# A chain over 500 flops is stitched all the same and reported here, and
# the floorplan check fails it
set index 0
foreach chain $chains {
  if {[llength $chain] > 500} {
    puts "scan chain $index holds [llength $chain] flops, over the limit of 500"
  }
  stitch_chain $index $chain
  incr index
}

# The tie cells that held the top's scan outputs low now drive nothing
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "removing the unloaded tie cell [$inst getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect


report_stage global_place
save_stage global_place
