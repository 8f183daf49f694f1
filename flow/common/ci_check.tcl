# ==============================================================================
# ci_check.tcl
# Constraint, macro and supply checks on a placed stage
# ==============================================================================

source flow/common/setup.tcl

set stage $::env(CHECK_STAGE)
set mode  $::env(CHECK_MODE)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# ------------------------------------------------------------------------------
# Constraints of one mode, as sign-off reads them
# ------------------------------------------------------------------------------
# Every object query that matches nothing is recorded. OpenSTA only warns.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  if {$id in {349 351 353 354 361 363 366}} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_reported $id $message
}

read_db $build/$stage.odb
read_sdc constraints/$level.$mode.sdc
if {$mode eq "shift"} {
  open_clock_gates
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

foreach message $unmatched {
  fail "$mode constraint matches nothing: $message"
}

# ------------------------------------------------------------------------------
# Endpoints and clocks
# ------------------------------------------------------------------------------
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock \
  -multiple_clock -loops -generated_clocks]
set findings [sta::redirect_string_end]
if {!$clean} {
  set lines [split [string trim $findings] "\n"]
  foreach line [lrange $lines 0 19] {
    fail "$mode check_setup: $line"
  }
  if {[llength $lines] > 20} {
    fail "$mode check_setup: [expr {[llength $lines] - 20}] more lines in the log"
  }
}

# check_setup takes an output without a delay for no endpoint at all, and
# report_checks leaves the unconstrained group out of a report to many ports,
# so each output is asked alone
foreach port [all_outputs] {
  sta::redirect_string_begin
  report_checks -unconstrained -to $port -format end
  set paths [sta::redirect_string_end]
  if {[regexp {group unconstrained} $paths]} {
    fail "$mode unconstrained output [get_full_name $port]"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Placed and fixed, inside the core, on the manufacturing grid, clear of each
# other and of every row
if {[info exists ::env(CHECK_PHYSICAL)] && $::env(CHECK_PHYSICAL)} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {![llength $macros]} {
    fail "no macro found"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[$other getId] <= [$inst getId]} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
          [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        fail "macro $name overlaps row [$row getName]"
        break
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Supplies
  # ----------------------------------------------------------------------------
  # Every supply pin of every instance is on VDD or VSS, and the grid with the
  # macros and the placed cells forms one connected shape per net. Cells from
  # global placement are legalized first, in this session only, so that each
  # one sits on its rails.
  detailed_placement
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$loose < 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
        incr loose
      }
    }
  }
  if {$loose > 10} {
    fail "[expr {$loose - 10}] more supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[$block findBTerm $net] eq "NULL"} {
      fail "no $net pin"
    }
    if {[catch {check_power_grid -net $net} result] || $result != 1} {
      fail "$net grid is not connected ($result)"
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
  puts "ci_check $stage $mode: [llength $failures] failures"
  exit 1
}
puts "ci_check $stage $mode: clean"
