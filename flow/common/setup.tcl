# ==============================================================================
# setup.tcl
# Corners, views and design loading for every stage
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(LEVEL)
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set lib_dir  $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Views by level
# ------------------------------------------------------------------------------
# LVT is the base library. The RVT sequential and buffer views serve only the
# clock gate that the RTL instantiates and the SDC's port driver.
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set cell_libs {
  asap7sc7p5t_AO_LVT_%s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_LVT_%s_nldm_220122.lib.gz
  asap7sc7p5t_OA_LVT_%s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_LVT_%s_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_LVT_%s_nldm_220123.lib
  asap7sc7p5t_SEQ_RVT_%s_nldm_220123.lib
  asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz
}

# The SRAM views are typical only and serve every corner
if {$level eq "emp_slice"} {
  set macro_lefs [list $platform/lef/fakeram_256x128.lef]
  set macro_libs(slow)    [list $lib_dir/fakeram_256x128.lib]
  set macro_libs(fast)    [list $lib_dir/fakeram_256x128.lib]
  set macro_libs(typical) [list $lib_dir/fakeram_256x128.lib]
} else {
  set views [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : "build/emp_slice/views"}]
  set macro_lefs [list $platform/lef/fakeregfile_32x46.lef $views/emp_slice.lef]
  foreach corner {slow fast typical} {
    set macro_libs($corner) [list $lib_dir/fakeregfile_32x46.lib]
    # The slice's outputs as early (-min) and as late (-max) as its budgets
    # allow (flow/common/view_budget.tcl)
    set budget_libs($corner) [list -min $views/emp_slice_${corner}_budget_min.lib \
                                   -max $views/emp_slice_${corner}_budget_max.lib]
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# The slice stops at M6. The top adds M7, its only layer over the slices.
set signal_layers(emp_slice) M2-M6
set signal_layers(emp_top)   M2-M7
set clock_layers(emp_slice)  M4-M6
set clock_layers(emp_top)    M4-M7

# The top's global route and ECO rounds route its clock nets on M5 to M7
# (flow/emp_top/global_route.tcl)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Slow and fast for the flow. A timing view is written with one corner alone.
source $platform/liberty_suppressions.tcl
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
array set corner_tag {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
  foreach pattern $cell_libs {
    read_liberty -corner $corner $lib_dir/[format $pattern $corner_tag($corner)]
  }
  foreach file $macro_libs($corner) {
    read_liberty -corner $corner $file
  }
  if {[info exists budget_libs($corner)]} {
    foreach {role file} $budget_libs($corner) {
      read_liberty -corner $corner $role $file
    }
  }
}

# ------------------------------------------------------------------------------
# Design loading
# ------------------------------------------------------------------------------
proc read_physical_views {} {
  global platform cell_lefs macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
}

# The slice's budget views carry its derates already: after the SDC, the
# top takes its derates off the slice's clock-to-output arcs
proc slice_view_derates {} {
  global level
  if {$level ne "emp_top"} return
  set cells [get_lib_cells */emp_slice]
  if {![llength $cells]} { error "setup: no emp_slice view loaded" }
  set_timing_derate -cell_delay -early 1.0 $cells
  set_timing_derate -cell_delay -late  1.0 $cells
}

# The flow leaves scan_en and test_mode free (see the functional SDC)
proc read_constraints {} {
  global level platform signal_layers clock_layers

  # DFFHQx4 has no scan twin, and RVT cells stay where the RTL put them
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_R}

  set ::flow_test_free 1
  read_sdc constraints/$level.func.sdc
  slice_view_derates
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift the registers behind a clock gate would go untimed. A shift session
# holds SE at 0 on the gates instead. With ENA free the gate then passes the
# clock through the same arcs, as it does in silicon with SE at 1.
proc open_clock_gates {} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "name == SE"]
  }
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.partial.odb
  file rename -force $build/$name.partial.odb $build/$name.odb
}
