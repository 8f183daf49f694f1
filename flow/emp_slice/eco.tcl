# ==============================================================================
# eco.tcl
# Slice ECO round on the routed database
# ==============================================================================

source flow/common/setup.tcl
source flow/emp_slice/clock_tree.tcl
source flow/emp_slice/route_report.tcl
read_db $build/route.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------------------
# Extracted in a session of their own (extract.tcl), because extraction drops
# the router's patches. Read before the SDC, so that it picks its reference
# register as sign-off does, and again after it for the SDC's loads.
proc annotate {} {
  global build corners
  foreach corner $corners {
    read_spef -corner $corner $build/route.spef
  }
}
annotate
set ::clock_tree_built 1
read_constraints
annotate
clock_report routed
report_routed_stage eco_before

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock window
# ------------------------------------------------------------------------------
# Extracted wires are lighter than the estimate that the tree was balanced
# on, so the routed sinks come out early. One buffer after the clock port
# moves every sink alike, and its size is chosen to centre the sinks' range
# on 230 ps from the pin. Its output net has no extracted parasitics yet, so
# it is given the port net's extracted wire capacitance. Judged so, each size
# came out 2.6 ps to 4.8 ps short of its routed shift (run r12), so the
# target here is 227 ps.
proc sink_centre {} {
  set origin [clock_port_arrival]
  set arrivals {}
  foreach sink [clock_sinks] {
    lappend arrivals [pin_arrival [lindex $sink 0]]
  }
  set arrivals [lsort -real $arrivals]
  return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2 - $origin}]
}

set clock_target 227.0
set centre [sink_centre]
puts [format "eco: clock sinks centred at %.1f ps before the root buffer" $centre]
if {$clock_target - $centre > 5.0} {
  set port_net [[$block findBTerm clk] getNet]
  sta::redirect_string_begin
  report_net -digits 4 [$port_net getName]
  regexp {Wire capacitance: ([0-9.]+)} [sta::redirect_string_end] -> wire_cap
  lassign [[lindex [$port_net getITerms] 0] getAvgXY] - x y
  set root [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -net [get_nets [$port_net getName]] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clkroot]]
  set root_net [[$root findITerm Y] getNet]
  $root_net setSigType CLOCK
  set_load $wire_cap [get_nets [$root_net getName]]
  set best ""
  set best_error 1e9
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
    $root swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    set moved [sink_centre]
    puts [format "eco: %-7s at the clock root centres the sinks at %.1f ps" $size $moved]
    if {abs($moved - $clock_target) < $best_error} {
      set best $size
      set best_error [expr {abs($moved - $clock_target)}]
    }
  }
  $root swapMaster [[ord::get_db] findMaster ${best}_ASAP7_75t_L]
  puts [format "eco: %s at the clock root" $best]
  clock_report rooted
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Slew and load first, on the extraction: a 108-pin select net on one BUFx10
# passed the placement estimate and reached 0.38 ns of slew routed (run r13).
# Setup to 8 ps: in the release run of commit 48da610 (slice r17) a 3 ps
# repair lost 3.4 ps in the reroute and signed off at -0.45 ps. Hold to 12 ps
# at every corner, which leaves the top its own margin.
repair_design -max_utilization 70
repair_timing -setup -setup_margin 8 -max_utilization 70
repair_timing -hold -hold_margin 12 -max_utilization 70

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized ones move. New
# cells keep a site clear on each side: abutted to a routed flop, a new
# buffer left its SE pin without access (DRT-1231).
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} { lappend added [$inst getName] }
}
set_placement_padding -instances [get_cells $added] -left 1 -right 1
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Rerouting
# ------------------------------------------------------------------------------
# Every net on a new, resized or moved cell loses its wires and is routed
# again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
source flow/common/eco_access.tcl
reroute_nets $changed

detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $build/reports/eco_route_drc.rpt \
  -output_maze $build/reports/eco_route_maze.log
check_antennas -report_file $build/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage eco
