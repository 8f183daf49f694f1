# ==============================================================================
# eco.tcl
# Timing ECO on the routed top database
# ==============================================================================

source flow/common/setup.tcl
source flow/emp_top/clock_tree.tcl
source flow/emp_slice/route_report.tcl
set ::clock_tree_built 1
read_db $build/route.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The routed database is extracted as sign-off extracts it, in a session of
# its own (flow/emp_slice/extract.tcl), because extraction drops the router's
# patches. The SPEF is read before the SDC, so that the SDC picks its
# reference register on real wires, and again after it for the SDC's loads.
proc annotate {} {
  global build corners
  foreach corner $corners {
    read_spef -corner $corner $build/route.spef
  }
}
annotate
read_constraints
annotate
report_routed_stage eco_before

set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# The slice clock pins are left as routed. On the extraction of run r12 they
# lay at 268, 275, 275 and 300 ps, and the core flops at a mean of 476 ps:
# slowing the three early pins to the late one would have moved three slices
# further from the core registers that they exchange lanes with.
source flow/emp_top/route_clock.tcl
puts [format "eco: slice pins %s" [join [lmap {s a} [slice_pin_arrivals] {format "%s %.1f" $s $a}] ", "]]
clock_report clk routed

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin 2
repair_timing -hold -hold_margin 5
puts "eco: after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Unchanged cells are locked through legalization, so that only new and
# resized cells move. New cells keep a site clear on each side: in the slice,
# a new buffer abutted to a routed flop left its SE pin without access
# (DRT-1231).
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $locations [$inst getName]]} { lappend added [$inst getName] }
}
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name] &&
      [lindex [dict get $locations $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, moved or resized cell are removed, so that
# the router connects them afresh
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] &&
      [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
source flow/common/eco_access.tcl
dict for {name net} [access_nets $build] {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $build/reports/eco_route_drc.rpt
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
global_connect
save_stage eco
