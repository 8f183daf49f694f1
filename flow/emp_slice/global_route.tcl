# ==============================================================================
# global_route.tcl
# Slice global routing and repair on routed parasitics
# ==============================================================================

source flow/common/setup.tcl
source flow/emp_slice/clock_tree.tcl
source flow/emp_slice/route_report.tcl
# The SDC picks its reference register for the port budgets when it is read,
# so the placement estimate is made first
set ::clock_tree_built 1
read_db $build/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints

# ------------------------------------------------------------------------------
# Pin band
# ------------------------------------------------------------------------------
# The top reaches the slice's pins from above, through a band of 0.5 um under
# the north edge. The slice's own wires keep out of that band on M6, and on
# M5 everywhere but on the pins' tracks and the supply straps, so that the
# abstract can leave the band open (flow/common/abstract.tcl cuts its
# obstructions back to these). On M5 each free track gets an obstruction of
# its own, one wire wide: a wide obstruction needs the wide-metal spacing
# (72 nm) from the pins beside it, which broke 1,280 spacing rules.
set block [ord::get_db_block]
set die   [$block getDieArea]
set band  [expr {[$die yMax] - round(0.5 * [$block getDefUnits])}]
set m5    [[ord::get_db_tech] findLayer M5]
set m6    [[ord::get_db_tech] findLayer M6]

odb::dbObstruction_create $block $m6 [$die xMin] $band [$die xMax] [$die yMax]

# M5 shapes that cross the band, each with the spacing that its width needs
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMax] > $band} {
        lappend taken [list [$box xMin] [$box xMax] [$m5 getSpacing [$box getDX] [$box getDY]]]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMax] <= $band} continue
      lappend taken [list [$box xMin] [$box xMax] [$m5 getSpacing [$box getDX] [$box getDY]]]
    }
  }
}

set half    [expr {[$m5 getWidth] / 2}]
set blocked 0
foreach track [[$block findTrackGrid $m5] getGridX] {
  set left  [expr {$track - $half}]
  set right [expr {$track + $half}]
  if {$left < [$die xMin] || $right > [$die xMax]} continue
  set free 1
  foreach shape $taken {
    lassign $shape x_min x_max clearance
    if {$right + $clearance > $x_min && $left - $clearance < $x_max} {
      set free 0
      break
    }
  }
  if {$free} {
    odb::dbObstruction_create $block $m5 $left $band $right [$die yMax]
    incr blocked
  }
}
puts "pin band: $blocked M5 tracks blocked beside [llength $taken] pins and straps"

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# Signals on M2 to M6, clocks on M4 to M6 (read_constraints). A quarter of
# each layer is held back for the detailed router, as in the platform setup.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
clock_report routed
report_routed_stage global_route_initial

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold is repaired first, on the placement estimate, with the buffers
# legalized before they are routed. Timed on global routes, each new buffer
# is routed where the resizer drops it, and one dropped on an SRAM pin has no
# pin access (DRT-0073, a crash). Hold on global routes came out up to 10 ps
# below the placement estimate, so the margin is 25 ps here.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin 25 -max_utilization 70
detailed_placement
global_route -end_incremental

# Setup is repaired last, on the global routes, so that it sees the hold
# buffers (placed after it, they took 31 ps of setup slack that the placement
# estimate did not show). Each move is timed on rerouted nets, which is slow,
# so the repair stops at the worst fifth of the failing endpoints.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
clock_report repaired
report_routed_stage global_route
save_stage global_route
