# ==============================================================================
# handoff_sdc_check.tcl
# Read-back of a hand-off SDC against the project's figures
# ==============================================================================

# Run from the repository root in sta, on the hand-off files alone:
#   CHECK_LEVEL=emp_top CHECK_DIR=build/handoff CHECK_SDC=build/handoff/emp_top/emp_top.func.sdc \
#   CHECK_FIGURES=build/handoff/checks/emp_top.func.figures \
#     sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl

set level   $::env(CHECK_LEVEL)
set handoff $::env(CHECK_DIR)
set sdc     $::env(CHECK_SDC)
set figures $::env(CHECK_FIGURES)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures {}

# ------------------------------------------------------------------------------
# Standalone form
# ------------------------------------------------------------------------------
# Nothing may load another file or call the sign-off helper, and every port
# delay must name the register it counts from.
set lines 0
set delays 0
set file [open $sdc]
while {[gets $file line] >= 0} {
  incr lines
  if {[regexp {^\s*(source|include|read_\w+|package|load)\M} $line]
      || [regexp {at_mean_arrival|mean_clock_arrival|/opt/} $line]} {
    lappend failures "line $lines reaches outside the file: [string range $line 0 79]"
  }
  if {[regexp {^\s*set_(input|output)_delay\M} $line]} {
    incr delays
    if {![regexp {\s-reference_pin\s+\[get_pins \{[^\}]+\}\]} $line]} {
      lappend failures "line $lines has no reference pin: [string range $line 0 79]"
    }
  }
}
close $file
if {$delays == 0} {
  lappend failures "no port delays in $sdc"
}

# ------------------------------------------------------------------------------
# Hand-off views at SS
# ------------------------------------------------------------------------------
# The same cell views as the flow's setup, with the macros' typical views
foreach library {
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
} {
  read_liberty $lib_dir/$library
}
if {$level eq "emp_slice"} {
  read_liberty $lib_dir/fakeram_256x128.lib
} else {
  read_liberty $lib_dir/fakeregfile_32x46.lib
  # The slice's budget views, early and late, as the project's figures read them
  read_liberty -min $handoff/emp_slice/emp_slice_slow_budget_min.lib
  read_liberty -max $handoff/emp_slice/emp_slice_slow_budget_max.lib
}
read_verilog $handoff/$level/$level.v
link_design $level

# Warnings while the SDC is read (an unmatched pin or port) count as failures
sta::redirect_string_begin
set read_error [catch { read_sdc $sdc } message]
set read_log [sta::redirect_string_end]
if {$read_error} {
  lappend failures "read_sdc: $message"
}
foreach line [split $read_log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures "read_sdc: $line"
  }
}
read_spef $handoff/$level/${level}_slow.spef

# ------------------------------------------------------------------------------
# Slack against the project SDC
# ------------------------------------------------------------------------------
# The project's figures come from the same netlist and SPEF in scripts/handoff_sdc.tcl
set expected [dict create]
set file [open $figures]
while {[gets $file line] >= 0} {
  if {[regexp {^(setup_ps|hold_ps)\s+(\S+)$} $line -> key value]} {
    dict set expected $key $value
  }
}
close $file
set comparisons {}
set measured [dict create setup_ps [worst_slack -max] hold_ps [worst_slack -min]]
foreach key {setup_ps hold_ps} {
  if {![dict exists $expected $key]} {
    lappend failures "$figures has no $key"
    continue
  }
  set want [dict get $expected $key]
  set got  [dict get $measured $key]
  set line [format "%s %s, worst %s slack: project SDC %.4f ps, hand-off SDC %.4f ps" \
    $level [file tail $sdc] [string range $key 0 end-3] $want $got]
  lappend comparisons $line
  if {abs($want - $got) > 0.01} {
    lappend failures "slack differs, $line"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach failure [lrange $failures 0 19] {
  puts "sdc_check: FAIL $failure"
}
foreach line $comparisons {
  puts "sdc_check: $line"
}
if {[llength $failures]} {
  puts "sdc_check: FAIL [file tail $sdc], [llength $failures] problems"
  exit 1
}
puts "sdc_check: PASS [file tail $sdc], $lines lines, $delays port delays with reference pins"
