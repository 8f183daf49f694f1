# ==============================================================================
# ir_spec.tcl
# Top static IR drop at the specification's macro power
# ==============================================================================

# Run from the repository root:
#   IR_ODB=build/emp_top/6_final.odb IR_SPEF=build/emp_top/6_final_slow.spef \
#     IR_SLICE_REPORT=build/signoff/emp_slice/report.json \
#     IR_LIMIT=2.5 IR_REGFILE_MW=0.5 openroad -exit -no_init -threads 4 scripts/ir_spec.tcl
# IR_REGFILE_MW=liberty keeps the register files at their Liberty power.
# IR_SLICE_MW sets the slice's power in mW in place of its sign-off figure.

# The register files get their power from a copy of the kit's Liberty view,
# written here without internal power and with the leakage set to the figure
# asked for. The slice's budget views, written by write_timing_model, hold no
# power at all, so their copies get the slice's sign-off power as leakage.
# That figure counts each SRAM at its Liberty power plus 3 mW. Neither can
# use set_pdnsim_inst_power: in the installed OpenROAD it adds to the
# Liberty power of the instance instead of replacing it, while the report's
# total shows the replaced figure.

set ::env(LEVEL)        emp_top
set ::env(FLOW_CORNERS) typical
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 4
}

proc fail {message} {
  puts "IR_SPEC FAIL: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set odb     [expr {[info exists ::env(IR_ODB)] ? $::env(IR_ODB) : "build/emp_top/6_final.odb"}]
set spef    [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]
set config  [expr {[info exists ::env(IR_CONFIG)] ? $::env(IR_CONFIG) : "signoff/emp_top.toml"}]
set limit   [expr {[info exists ::env(IR_LIMIT)] ? $::env(IR_LIMIT) : 2.5}]
set regfile [expr {[info exists ::env(IR_REGFILE_MW)] ? $::env(IR_REGFILE_MW) : 0.5}]
set out     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/emp_top"}]/ir_spec
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
set own_lib $out/fakeregfile_32x46.lib
set slice_report [expr {[info exists ::env(IR_SLICE_REPORT)] ? $::env(IR_SLICE_REPORT) : "build/signoff/emp_slice/report.json"}]
set slice_given  [expr {[info exists ::env(IR_SLICE_MW)] ? $::env(IR_SLICE_MW) : ""}]
set slice_views  [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : "build/emp_slice/views"}]
set supply  0.70

if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit '$limit' is not a positive percentage"
}
if {$regfile ne "liberty" && (![string is double -strict $regfile] || $regfile < 0)} {
  fail "register file power '$regfile' is neither a figure in mW nor 'liberty'"
}
if {$slice_given ne "" && (![string is double -strict $slice_given] || $slice_given <= 0)} {
  fail "slice power '$slice_given' is not a positive figure in mW"
}
set slice_libs {}
foreach bound {min max} {
  lappend slice_libs $slice_views/emp_slice_typical_budget_$bound.lib
}
foreach file [list $odb $config $kit_lib {*}$spef {*}$slice_libs \
              {*}[expr {$slice_given eq "" ? $slice_report : ""}]] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
file mkdir $out

# ------------------------------------------------------------------------------
# Supply points and register file view
# ------------------------------------------------------------------------------
# Tcl has no TOML reader, so Python lists the sign-off configuration's
# [power] sources, one "net layer x y" line per point, and writes the
# register file's Liberty view
set helper {
import json, re, sys, tomllib
config, kit, own, microwatts, report, given, out, *slice_views = sys.argv[1:]
with open(config, 'rb') as handle:
    sources = tomllib.load(handle)['power']['sources']
for net, points in sources.items():
    if not points:
        raise SystemExit(f'no points for {net}')
    for layer, x, y in points:
        print(net, layer, float(x), float(y))
if microwatts != 'liberty':
    text = open(kit).read()
    if 'leakage_power_unit : "1uW"' not in text:
        raise SystemExit('leakage unit of the kit view is not 1uW')
    opening, closing = chr(123), chr(125)
    while (start := text.find('internal_power')) >= 0:
        depth, end = 0, text.index(opening, start)
        while True:
            depth += (text[end] == opening) - (text[end] == closing)
            end += 1
            if depth == 0:
                break
        text = text[:start] + text[end:]
    text, count = re.subn(r'^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+', rf'\g<1>{microwatts}', text, flags=re.M)
    if count != 1:
        raise SystemExit(f'{count} cell_leakage_power lines in the kit view')
    open(own, 'w').write(text)

# Slice power: the sign-off figure, or the one given
if given:
    slice_mw = float(given)
else:
    figures = json.load(open(report)).get('figures', {})
    if 'power_mw' not in figures:
        raise SystemExit(f'{report} holds no power_mw figure')
    slice_mw = float(figures['power_mw'])
if slice_mw <= 0:
    raise SystemExit(f'slice power {slice_mw} mW is not above zero')
scale = {'1mW': 1e-3, '1uW': 1.0, '100nW': 1e1, '10nW': 1e2, '1nW': 1e3, '1pW': 1e6}
for view in slice_views:
    text = open(view).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?([0-9]+[munp]?W)"?', text)
    if not unit or unit.group(1) not in scale:
        raise SystemExit(f'no known leakage unit in {view}')
    if 'cell_leakage_power' in text:
        raise SystemExit(f'{view} already holds a leakage power')
    text, count = re.subn(r'(cell\s*\(\s*"?emp_slice"?\s*\)\s*\{)',
                          rf'\g<1>\n    cell_leakage_power : {slice_mw * 1e3 * scale[unit.group(1)]:.6g};', text)
    if count != 1:
        raise SystemExit(f'{count} emp_slice cells in {view}')
    open(f'{out}/{view.rsplit("/", 1)[-1]}', 'w').write(text)
print('slice', slice_mw)
}
set microwatts [expr {$regfile eq "liberty" ? "liberty" : $regfile * 1e3}]
if {[catch {exec python3 -c $helper $config $kit_lib $own_lib $microwatts $slice_report $slice_given $out \
              {*}$slice_libs} listing]} {
  fail "inputs not prepared: [lindex [split $listing "\n"] end]"
}
set slice_mw [lindex [split $listing "\n"] end]
if {[lindex $slice_mw 0] ne "slice" || ![string is double -strict [lindex $slice_mw 1]]} {
  fail "unparsed slice power '$slice_mw'"
}
set slice_mw [lindex $slice_mw 1]
set points [dict create]
foreach line [lrange [split $listing "\n"] 0 end-1] {
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] ||
      ![string is double -strict [lindex $line 3]]} {
    fail "unparsed supply point '$line'"
  }
  dict lappend points [lindex $line 0] [lrange $line 1 end]
}
foreach net {VDD VSS} {
  if {![dict exists $points $net]} {
    fail "$config gives no supply points for $net"
  }
}

# ------------------------------------------------------------------------------
# Design and power
# ------------------------------------------------------------------------------
# The common setup reads the kit's register file view and the slice's views
# by their paths. While it runs, read_liberty is wrapped to read the own
# copies in their place.
set replaced [dict create]
if {$regfile ne "liberty"} {
  dict set replaced $kit_lib $own_lib
}
foreach file $slice_libs {
  dict set replaced $file $out/[file tail $file]
}
rename read_liberty read_kit_liberty
proc read_liberty {args} {
  global replaced
  read_kit_liberty {*}[lmap arg $args {expr {[dict exists $replaced $arg] ? [dict get $replaced $arg] : $arg}}]
}
set ::env(SLICE_VIEW_DIR) $slice_views
source flow/common/setup.tcl
rename read_liberty {}
rename read_kit_liberty read_liberty

# Typical corner with OpenSTA's default activity. The parasitics are optional
# and change only the switching part of the cells' power.
read_db $odb
if {$spef ne ""} {
  read_spef $spef
}
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDefUnits])}]

set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend regfiles [$inst getName]
  }
}
if {![llength $regfiles]} {
  fail "no fakeregfile_32x46 instance in $odb"
}
set highest 0.0
foreach name $regfiles {
  set power [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
  set highest [expr {max($highest, $power * 1e3)}]
  if {$regfile ne "liberty" && abs($power * 1e3 - $regfile) > 1e-3 * max($regfile, 1e-3)} {
    fail [format "%s draws %.4f mW, not %s mW" $name [expr {$power * 1e3}] $regfile]
  }
}
puts [format "IR_SPEC database %s, %d register files at %s, up to %.3f mW each" $odb [llength $regfiles] \
  [expr {$regfile eq "liberty" ? "their Liberty power" : "$regfile mW"}] $highest]

# Every slice instance must draw the slice's power
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emp_slice"} {
    lappend slices [$inst getName]
  }
}
if {![llength $slices]} {
  fail "no emp_slice instance in $odb"
}
foreach name $slices {
  set power [expr {[lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3] * 1e3}]
  if {$power <= 0 || abs($power - $slice_mw) > 1e-3 * $slice_mw} {
    fail [format "%s draws %.4f mW, not %.4f mW" $name $power $slice_mw]
  }
}
set total [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
puts [format "IR_SPEC %d slices at %.3f mW each (%s), design %.2f mW" [llength $slices] $slice_mw \
  [expr {$slice_given eq "" ? $slice_report : "given"}] $total]

# ------------------------------------------------------------------------------
# Grid resistance
# ------------------------------------------------------------------------------
# The platform's RC file gives M1 to M7 and V1 to V8. M8 and M9 come from the
# database, where the grid script stored them.
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [regexp {^[MV][1-9]$} [$layer getName]] &&
      [$layer getName] ne "V9" && [$layer getResistance] <= 0} {
    fail "layer [$layer getName] has no resistance"
  }
}

# ------------------------------------------------------------------------------
# Analysis by rail
# ------------------------------------------------------------------------------
# The solver snaps a supply point to the nearest node of the net's top layer
# without a message. So each point must lie on a strap of its own net on that
# layer, and it feeds a square as wide as the strap.
proc net_straps {net} {
  global block
  set top 0
  set boxes {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top} {
        set top $level
        set boxes {}
      }
      if {$level == $top} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $top $boxes]
}

proc strap_width {boxes x y} {
  global dbu
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1} {
      return [expr {min($x1 - $x0, $y1 - $y0) / $dbu}]
    }
  }
  return 0
}

set failed 0
foreach net {VDD VSS} {
  set level [expr {[[$block findNet $net] getSigType] eq "POWER" ? $supply : 0.0}]

  lassign [net_straps $net] top boxes
  set vsrc [open $out/$net.vsrc w]
  foreach point [dict get $points $net] {
    lassign $point layer x y
    if {[[$tech findLayer $layer] getRoutingLevel] != $top} {
      fail "$net supply point ($x, $y) is on $layer, not on the net's top layer"
    }
    set width [strap_width $boxes $x $y]
    if {$width <= 0} {
      fail "$net supply point ($x, $y) lies on no $layer strap of $net"
    }
    puts $vsrc "$x,$y,$width,$level"
  }
  close $vsrc

  set_pdnsim_net_voltage -net $net -voltage $level
  if {[catch {analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv} message]} {
    fail "analysis of $net stopped: $message"
  }

  # Worst instance terminal
  set worst -1.0
  set place ""
  set count 0
  set handle [open $out/$net.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {abs($volts - $level)}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set place [format "%s %s (%.3f, %.3f)" [string map {\\ {}} $inst] $terminal $x $y]
    }
  }
  close $handle
  if {!$count} {
    fail "no terminal voltages for $net"
  }

  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "IR_SPEC %s %-3s %6.3f%% %6.2f mV at %s (limit %s%%)" \
    $verdict $net $percent [expr {$worst * 1e3}] $place $limit]
}

if {$failed} {
  puts "IR_SPEC FAIL: $failed rail(s) over $limit%"
  exit 1
}
puts "IR_SPEC PASS"
