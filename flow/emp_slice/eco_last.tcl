# ==============================================================================
# eco_last.tcl
# Slice sizing round on the routed database of the first ECO round
# ==============================================================================
# The first round's reroute can leave a few setup paths short: in run
# emp_slice r24 it repaired to +4.1 ps on its estimate and the rerouted
# database read -3.7 ps (rst_n to _34581_/D, behind a BUFx2 that drives
# 8 fF at the head of the reset net). repair_timing on that database stops
# with RSZ-0074 (no global route to 7 of the 8 pins of a net that the first
# round had cloned), with or without its buffering move, and with a
# segmentation fault without the incremental route (run emp_slice r25). This
# round therefore only sizes: on each path under the margin it tries every
# drive strength of each combinational cell, keeps the one that helps the
# worst setup slack most without taking hold at either corner below its
# floor, and reroutes the nets of the cells that changed.

source flow/common/setup.tcl
source flow/emp_slice/clock_tree.tcl
source flow/emp_slice/route_report.tcl
read_db $build/eco.odb
set block [ord::get_db_block]

# Extracted in a session of its own (extract.tcl); read before the SDC, so
# that it picks its reference register as sign-off does, and again after it
proc annotate {} {
  global build corners
  foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
  }
}
annotate
set ::clock_tree_built 1
read_constraints
annotate
clock_report routed
report_routed_stage eco2_before

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------
# Setup to 8 ps, as the first round asks, against the slow corner. Hold
# stays at or above 10 ps at each corner, or where it is already below
# that, no lower than it was.
set setup_margin 8.0
set hold_floor   10.0

# The other drive strengths of a cell: the same name up to its drive, a
# whole-number drive (the fractional ones are dont_use), the same flavour,
# and at most twice the width, so that legalization finds room near it
proc drive_strengths {master} {
  if {![regexp {^(.+)x([0-9]+f?)(_ASAP7_75t_L)$} $master -> base drive tail]} {
    return {}
  }
  set db [ord::get_db]
  set width [[$db findMaster $master] getWidth]
  set sizes {}
  foreach cell [get_lib_cells */${base}x*${tail}] {
    set name [get_name $cell]
    if {$name eq $master} continue
    if {![regexp "^[string map {. \\.} $base]x\[0-9\]+f?[string map {. \\.} $tail]\$" $name]} continue
    set other [$db findMaster $name]
    if {$other eq "NULL" || [$other getWidth] > 2 * $width} continue
    lappend sizes $name
  }
  return [lsort -unique $sizes]
}

proc hold_worst {} {
  set worst 1e9
  foreach corner $::corners {
    set worst [expr {min($worst, [worst_slack -corner $corner -min])}]
  }
  return $worst
}

# Combinational cells on the data part of a path, its start and end left out
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} continue
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_name [get_lib_cells -of_objects $inst]]]} continue
    lappend cells [get_full_name $inst]
  }
  return [lsort -unique $cells]
}

set resized {}
set stuck {}
for {set step 0} {$step < 200} {incr step} {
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
  set end [get_full_name [get_property $path endpoint]]
  set before [get_property $path slack]
  set cells [path_cells $path]
  set hold_before [hold_worst]
  set hold_limit [expr {min($hold_before, $hold_floor)}]
  set best_gain 0.05
  set best {}
  foreach name $cells {
    set inst [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $inst]]
    foreach size [drive_strengths $master] {
      replace_cell $inst [lindex [get_lib_cells */$size] 0]
      set after [worst_slack -corner slow -max]
      set slack [get_property [lindex [find_timing_paths -corner slow -path_delay max -to $end] 0] slack]
      set gain [expr {min($slack, $after) - min($before, $wns)}]
      if {$gain > $best_gain && [hold_worst] >= $hold_limit} {
        set best_gain $gain
        set best [list $name $master $size]
      }
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
  }
  if {$best eq ""} {
    puts [format "eco2: %s at %.1f ps: no size helps" $end $before]
    lappend stuck $end
    continue
  }
  lassign $best name master size
  replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
  dict set resized $name $size
  puts [format "eco2: %s %s to %s, %s from %.1f ps, worst setup %.1f ps" \
    $name $master $size $end $before [worst_slack -corner slow -max]]
}
puts [format "eco2: %d cells resized, setup %.1f ps at SS, hold %.1f ps" \
  [dict size $resized] [worst_slack -corner slow -max] [hold_worst]]

# ------------------------------------------------------------------------------
# Legalization of resized cells
# ------------------------------------------------------------------------------
# Unchanged cells are locked, so that only resized ones move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $resized $name]} continue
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
# Every net on a resized or moved cell loses its wires and is routed again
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
  -output_drc $build/reports/eco2_route_drc.rpt \
  -output_maze $build/reports/eco2_route_maze.log
check_antennas -report_file $build/reports/eco2_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage eco2
