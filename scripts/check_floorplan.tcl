# ==============================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ==============================================================================

# Run from the repository root:
#   CHECK_LEVEL=emp_slice CHECK_ODB=build/emp_slice/global_place.odb \
#     openroad -exit -no_init scripts/check_floorplan.tcl

set level $::env(CHECK_LEVEL)
source scripts/floorplan_common.tcl
set passed 0
set failed 0

# ------------------------------------------------------------------------------
# Targets by level
# ------------------------------------------------------------------------------
switch $level {
  emp_slice {
    set utilization_target 52.0
    set utilization_margin  2.0
    set keep_out            1.08
    set top_layer           M6
    set supply_layer        M6
    set pin_layer           M5
    set chain_count         12
    set chain_limit         500
    set macro_rule {
      {^u_bank([0-3])\.u_sram_lo\.u_macro$}              MY
      {^u_bank([0-3])\.(?:g_hi_used\.)?u_sram_hi\.u_macro$} R0
    }
    set macro_count   8
    set channel_range {14.0 16.0}
    set flow_settings {
      utilization    flow/emp_slice/floorplan.tcl {^\s*set utilization\s+(\S+)}
      keep_out       flow/emp_slice/floorplan.tcl {-halo_width_x\s+(\S+)}
      chains         flow/emp_slice/global_place.tcl {^\s*set chains\s+(\S+)}
      signal_layers  flow/common/setup.tcl {^\s*set signal_layers\(emp_slice\)\s+(\S+)}
      clock_layers   flow/common/setup.tcl {^\s*set clock_layers\(emp_slice\)\s+(\S+)}
      supply_pins    flow/emp_slice/pdn.tcl {define_pdn_grid -name core .*-pins\s+(\S+)}
      pin_layer      flow/emp_slice/floorplan.tcl {place_pin_row \S+ north (\S+)}
    }
  }
  default {
    puts "FAIL level: no targets for $level"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Cells, taps and macros over the core, as the specification counts it
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
  [format "%.2f%% of %.1f um2 (target %.1f%% +/- %.1f)" $utilization $core_area \
    $utilization_target $utilization_margin]

# ------------------------------------------------------------------------------
# Placement status
# ------------------------------------------------------------------------------
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} { incr unplaced }
}
verdict placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
verdict macro_count [expr {[llength $macros] == $macro_count}] \
  "[llength $macros] macros (target $macro_count)"

set wrong {}
set tiles {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set matched 0
  foreach {pattern orientation} $macro_rule {
    if {[regexp $pattern $name -> index]} {
      set matched 1
      if {[$inst getOrient] ne $orientation} {
        lappend wrong "$name is [$inst getOrient], not $orientation"
      }
      if {[$box yMin] != [$core yMin]} {
        lappend wrong "$name is not on the south edge"
      }
      if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend wrong "$name is not fixed"
      }
      dict lappend tiles $index [list $box [expr {[string match *_lo.* $name] ? "lo" : "hi"}]]
    }
  }
  if {!$matched} {
    lappend wrong "$name matches no macro rule"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend wrong "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend wrong "$name overlaps [$other getName]"
    }
  }
}
verdict macro_placement [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lsort -unique $wrong] "; "] : "orientation, row and overlap as planned"}]

# Each bank's tile: lo on the left, a logic channel, hi on the right, tiles in bank order
set wrong {}
set previous_x -1
foreach index [lsort -integer [dict keys $tiles]] {
  set halves [lsort -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} \
    [dict get $tiles $index]]
  if {[llength $halves] != 2} {
    lappend wrong "bank $index has [llength $halves] macros"
    continue
  }
  if {[lmap half $halves {lindex $half 1}] ne {lo hi}} {
    lappend wrong "bank $index has its hi macro on the left"
  }
  lassign [lmap half $halves {lindex $half 0}] left right
  set channel [um [expr {[$right xMin] - [$left xMax]}]]
  lassign $channel_range low high
  if {$channel < $low || $channel > $high} {
    lappend wrong [format "bank %d channel %.2f um" $index $channel]
  }
  if {[$left xMin] <= $previous_x} {
    lappend wrong "bank $index is out of order"
  }
  set previous_x [$left xMin]
}
verdict bank_tiles [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "[dict size $tiles] tiles, channels within $channel_range um"}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# No row may lie within the keep-out, so no legalized cell can. Cells are
# judged too once they are legalized, that is on a site of a row.
set margin [expr {round($keep_out * $dbu)}]
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMin] < [$halo xMax] + $margin && [$halo xMin] - $margin < [$box xMax] &&
        [$box yMin] < [$halo yMax] + $margin && [$halo yMin] - $margin < [$box yMax]} {
      incr rows_inside
      break
    }
  }
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst $cells {
  lassign [$inst getOrigin] x y
  if {($x - [$core xMin]) % $site_width || ($y - $row_origin) % $row_height} {
    set legal 0
    break
  }
}
set intruders 0
if {$legal} {
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set halo [$macro getBBox]
      if {[$box xMin] < [$halo xMax] + $margin && [$halo xMin] - $margin < [$box xMax] &&
          [$box yMin] < [$halo yMax] + $margin && [$halo yMin] - $margin < [$box yMax]} {
        incr intruders
        break
      }
    }
  }
}
verdict keep_out [expr {$rows_inside == 0 && $intruders == 0}] \
  [format "%d rows and %s within %.2f um of a macro" $rows_inside \
    [expr {$legal ? "$intruders cells" : "no cells (cells not legalized, judged by rows)"}] $keep_out]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set off_edge {}
set high_layer {}
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] != [$die yMax]} { lappend off_edge $name }
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        lappend high_layer $name
      }
      dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
verdict pin_side [expr {[llength $off_edge] == 0}] \
  "[llength [lsort -unique $off_edge]] of [dict size $positions] signal pins off the north edge"
verdict pin_layer [expr {[llength $high_layer] == 0}] \
  "[llength [lsort -unique $high_layer]] signal pins off $pin_layer"

# Lanes west to east, clock at the centre
set wrong {}
set previous_max -1
for {set lane 0} {$lane < 4} {incr lane} {
  set xs {}
  dict for {name x} $positions {
    if {[string match "lane${lane}_*" $name]} { lappend xs $x }
  }
  if {![llength $xs]} {
    lappend wrong "lane $lane has no pins"
    continue
  }
  set lane_min [tcl::mathfunc::min {*}$xs]
  if {$lane_min <= $previous_max} { lappend wrong "lane $lane overlaps lane [expr {$lane - 1}]" }
  set previous_max [tcl::mathfunc::max {*}$xs]
}
if {[dict exists $positions clk]} {
  set offset [um [expr {[dict get $positions clk] - ([$die xMin] + [$die xMax]) / 2}]]
  if {abs($offset) > 10.0} { lappend wrong [format "clk lies %.1f um from the centre" $offset] }
} else {
  lappend wrong "no clk pin"
}
verdict pin_order [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "lanes 0 to 3 west to east, clk at the centre"}]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} continue
      if {[$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] [$layer getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [lsort -unique [lmap shape [odb::dbWire_getShapes $wire] {
        expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}}]] {
      if {$layer ne "" && [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] $layer"
      }
    }
  }
}
verdict route_layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "above $top_layer: [join [lrange [lsort -unique $high] 0 4] {, }]" : "nothing above $top_layer"}]

set supply_layers [supply_pin_faults $block $supply_layer]
verdict supply_pins [expr {[llength $supply_layers] == 0}] \
  [expr {[llength $supply_layers] ? [join [lsort -unique $supply_layers] "; "] : "VDD and VSS pins on $supply_layer"}]

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
set setting [read_flow_settings $flow_settings]
set wrong {}
set value [dict get $setting utilization]
if {![string is double -strict $value] || abs(100.0 * $value - $utilization_target) > 0.01} {
  lappend wrong "utilization '$value'"
}
set value [dict get $setting keep_out]
if {![string is double -strict $value] || $value < $keep_out} {
  lappend wrong "keep-out '$value'"
}
if {[dict get $setting chains] ne $chain_count} {
  lappend wrong "chains '[dict get $setting chains]'"
}
foreach key {signal_layers clock_layers} {
  set value [dict get $setting $key]
  if {![regexp {^M\d+-(M\d+)$} $value -> highest] || $highest ne $top_layer} {
    lappend wrong "$key '$value'"
  }
}
if {[dict get $setting supply_pins] ne $supply_layer} {
  lappend wrong "supply pins '[dict get $setting supply_pins]'"
}
if {[dict get $setting pin_layer] ne $pin_layer} {
  lappend wrong "pin layer '[dict get $setting pin_layer]'"
}
verdict flow_settings [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : [join [lmap {key value} $setting {list $key=$value}] " "]}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
check_scan_chains $chain_count $chain_limit

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
