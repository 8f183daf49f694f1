# ==============================================================================
# check_floorplan_top.tcl
# Top database against floorplan and scan targets
# ==============================================================================

# Run from the repository root:
#   CHECK_ODB=build/emp_top/detail_place.odb openroad -exit -no_init scripts/check_floorplan_top.tcl

source scripts/floorplan_common.tcl
set tech    [ord::get_db_tech]
set passed  0
set failed  0
set skipped 0

proc overlaps {a b margin} {
  expr {[$a xMin] < [$b xMax] + $margin && [$b xMin] - $margin < [$a xMax] &&
        [$a yMin] < [$b yMax] + $margin && [$b yMin] - $margin < [$a yMax]}
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set aspect_target      3.5
set aspect_margin      0.1
set utilization_range  {55.0 70.0}
set keep_out           1.08
set channel_limit      12.0
set top_layer          M7
set slice_layer        M7
set supply_layer       M9
set chain_count        11
set chain_limit        500
set slice_count        4
set file_count         20
set flow_settings {
  keep_out       flow/emp_top/floorplan.tcl    {-halo_width_x\s+(\S+)}
  core_chains    flow/emp_top/global_place.tcl {^\s*set core_chains\s+(\S+)}
  signal_layers  flow/common/setup.tcl         {^\s*set signal_layers\(emp_top\)\s+(\S+)}
  clock_layers   flow/common/setup.tcl         {^\s*set clock_layers\(emp_top\)\s+(\S+)}
  supply_pins    flow/emp_top/pdn.tcl          {define_pdn_grid -name core .*-pins\s+(\S+)}
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_margin}] \
  [format "%.3f x %.3f um, %.3f:1 (target %.1f +/- %.1f)" [um [$die dx]] [um [$die dy]] $aspect \
    $aspect_target $aspect_margin]

# Cells, taps and macros over the core. Fill is left out, so that the figure
# is the same before and after it.
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
lassign $utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.2f%% of %.1f um2 (band %.0f%% to %.0f%%)" $utilization $core_area $low $high]

set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} { incr unplaced }
}
verdict placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set slices {}
set files {}
set wrong {}
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {$master eq "emp_slice" && [regexp {^u_slice([0-3])$} $name -> index]} {
    dict set slices $index $inst
  } elseif {$master eq "fakeregfile_32x46" && [regexp {^u_port[0-3]\.u_\w+_rf\d?\.u_macro$} $name]} {
    lappend files $inst
  } else {
    lappend wrong "$name ($master) matches no macro rule"
  }
  if {[$inst getOrient] ne "R0"} { lappend wrong "$name is [$inst getOrient], not R0" }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend wrong "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend wrong "$name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox] 0]} { lappend wrong "$name overlaps [$other getName]" }
  }
}
verdict macro_count [expr {[dict size $slices] == $slice_count && [llength $files] == $file_count}] \
  "[dict size $slices] slices (target $slice_count), [llength $files] register files (target $file_count)"
verdict macro_placement [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange [lsort -unique $wrong] 0 5] "; "] : "every macro R0, fixed, inside the core, no overlap"}]

# Slices 0 to 3 west to east on the south edge, flush with the west and east
# edges, with plain channels of at most 12 um between them
set wrong {}
set channels {}
set previous ""
foreach index [lsort -integer [dict keys $slices]] {
  set box [[dict get $slices $index] getBBox]
  if {[$box yMin] != [$die yMin]} { lappend wrong "u_slice$index is not on the south edge" }
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [$previous xMax]}]]
    lappend channels [format %.2f $channel]
    if {$channel < 0 || $channel > $channel_limit} {
      lappend wrong [format "channel %.2f um west of u_slice%d" $channel $index]
    }
  }
  set previous $box
}
if {[dict size $slices] == $slice_count} {
  if {[[[dict get $slices 0] getBBox] xMin] != [$die xMin]} { lappend wrong "u_slice0 is not on the west edge" }
  if {[[[dict get $slices 3] getBBox] xMax] != [$die xMax]} { lappend wrong "u_slice3 is not on the east edge" }
}
verdict slice_row [expr {[llength $wrong] == 0 && [dict size $slices] == $slice_count}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "slices 0 to 3 west to east on the south edge, channels [join $channels {, }] um"}]

# Register files above the slices
set wrong {}
set slice_top [expr {[dict size $slices] ? [[[dict get $slices 0] getBBox] yMax] : [$die yMin]}]
foreach inst $files {
  if {[[$inst getBBox] yMin] < $slice_top} { lappend wrong "[$inst getName] is not above the slices" }
}
verdict register_files [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[llength $files] files above the slice row"}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# No row may lie within the keep-out of a slice, and no cell within that of
# any macro
set margin [expr {round($keep_out * $dbu)}]
set rows_inside 0
foreach row [$block getRows] {
  dict for {index slice} $slices {
    if {[overlaps [$row getBBox] [$slice getBBox] $margin]} {
      incr rows_inside
      break
    }
  }
}
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    if {[overlaps $box [$macro getBBox] $margin]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep_out [expr {$rows_inside == 0 && [llength $intruders] == 0}] \
  [format "%d rows within %.2f um of a slice, %d cells within %.2f um of a macro%s" $rows_inside $keep_out \
    [llength $intruders] $keep_out [expr {[llength $intruders] ? " ([join [lrange $intruders 0 2] {, }])" : ""}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Signal pins on M7 or below, each on the edge of its group: stage groups on
# the north edge in stage order, the control port and management clock and
# reset on the west edge, the test ports on the east edge
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set wrong {}
set stage_x {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  incr signal_pins
  switch -regexp -matchvar match -- $name {
    {^stage([0-3])_}   { set edge north }
    {^(clk|rst_n)$}    { set edge north }
    {^(ctl_|mgmt_)}    { set edge west }
    {^(scan_|test_)}   { set edge east }
    default            { set edge none }
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    lappend wrong "$name has no pin shape"
    continue
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} { lappend wrong "$name on [$layer getName]" }
    set on_edge [switch $edge {
      north   { expr {[$box yMax] == [$die yMax]} }
      west    { expr {[$box xMin] == [$die xMin]} }
      east    { expr {[$box xMax] == [$die xMax]} }
      default { expr 0 }
    }]
    if {!$on_edge} { lappend wrong "$name is not on the $edge edge" }
    if {[regexp {^stage([0-3])_} $name -> stage]} {
      dict lappend stage_x $stage [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set previous_max -1
for {set stage 0} {$stage < 4} {incr stage} {
  if {![dict exists $stage_x $stage]} {
    lappend wrong "stage $stage has no pins"
    continue
  }
  set xs [dict get $stage_x $stage]
  if {[tcl::mathfunc::min {*}$xs] <= $previous_max} { lappend wrong "stage $stage overlaps stage [expr {$stage - 1}]" }
  set previous_max [tcl::mathfunc::max {*}$xs]
}
verdict pins [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange [lsort -unique $wrong] 0 5] "; "] : \
    "$signal_pins signal pins on $top_layer or below, stage groups 0 to 3 west to east on the north edge, control on the west, test on the east"}]

set wrong [supply_pin_faults $block $supply_layer]
verdict supply_pins [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lsort -unique $wrong] "; "] : "VDD and VSS pins on $supply_layer"}]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# No signal wire above M7, and over a slice (less 0.5 um at its edges, where
# the top's wires reach the slice pins) nothing but M7
set slice_boxes {}
set inset [expr {round(0.5 * $dbu)}]
dict for {index slice} $slices {
  set box [$slice getBBox]
  lappend slice_boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
}
set slice_level [[$tech findLayer $slice_layer] getRoutingLevel]
set high {}
set over_slice {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      lappend shapes [odb::dbWirePathShape_shape_get $path_shape]
    }
  }
  foreach shape $shapes {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [[$via getTopLayer] getName]
      set level [[$via getTopLayer] getRoutingLevel]
      set level_low [[$via getBottomLayer] getRoutingLevel]
    } else {
      set layer [[$shape getTechLayer] getName]
      set level [[$shape getTechLayer] getRoutingLevel]
      set level_low $level
    }
    if {$level > $top_level} { lappend high "[$net getName] $layer" }
    foreach box $slice_boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax] &&
          $level_low != $slice_level} {
        lappend over_slice "[$net getName] $layer"
        break
      }
    }
  }
}
# A database without routing is placed only, and these two are not judged
if {$routed == 0} {
  puts "SKIP route_layers: the database holds no routed net"
  puts "SKIP slice_layers: the database holds no routed net"
  incr skipped 2
} else {
  verdict route_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "above $top_layer: [join [lrange [lsort -unique $high] 0 4] {, }]" : \
      "nothing above $top_layer on $routed routed nets"}]
  verdict slice_layers [expr {[llength $over_slice] == 0}] \
    [expr {[llength $over_slice] ? "over a slice: [join [lrange [lsort -unique $over_slice] 0 4] {, }]" : \
      "only $slice_layer over the slices on $routed routed nets"}]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
set setting [read_flow_settings $flow_settings]
set wrong {}
set value [dict get $setting keep_out]
if {![string is double -strict $value] || $value < $keep_out} { lappend wrong "keep-out '$value'" }
if {[dict get $setting core_chains] ne [expr {$chain_count - 1}]} {
  lappend wrong "core chains '[dict get $setting core_chains]'"
}
foreach key {signal_layers clock_layers} {
  set value [dict get $setting $key]
  if {![regexp {^M\d+-(M\d+)$} $value -> highest] || $highest ne $top_layer} { lappend wrong "$key '$value'" }
}
if {[dict get $setting supply_pins] ne $supply_layer} { lappend wrong "supply pins '[dict get $setting supply_pins]'" }
verdict flow_settings [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : [join [lmap {key value} $setting {list $key=$value}] " "]}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Only the top's chains are traced here. The slices' chains pass through to
# the slices and are checked at that level.
check_scan_chains $chain_count $chain_limit

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts "$passed passed, $failed failed, $skipped not judged"
exit [expr {$failed > 0}]
