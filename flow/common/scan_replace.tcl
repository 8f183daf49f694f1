# ==============================================================================
# scan_replace.tcl
# Swap plain flops for their scan twins
# ==============================================================================

source flow/common/setup.tcl
load_stage pdn

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN with the same D, CLK and QN. The OpenROAD command
# scan_replace crashes on this platform, so the swap is made in the database.
# Synchronizer stages (emp_sync, emp_reset_sync) stay plain: a chain must not
# end on a first stage, and the reset capture flops have no scan twin. Yosys
# names a second stage after the output wire (q, rst_sync_n).
set block [ord::get_db_block]
set db    [ord::get_db]
set synchronizer {(^|\.)u_\w*sync\.(stage[12]|capture[12]|retime[12]|q|rst_sync_n)(_reg)?(\$\S*)?$}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set name [$inst getName]
  if {[regexp $synchronizer $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  # Rebuild the instance under its own name on the scan master
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.plain"
  set scan [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master] && ![regexp {^SDFH} $master]} {
    dict incr others $master
  }
}
puts "scan_replace: $swapped flops swapped to SDFH"
puts "scan_replace: [llength $kept] synchronizer flops kept plain"
foreach name $kept { puts "  kept $name" }
dict for {master count} $others { puts "scan_replace: $count $master left without scan" }

# Supplies of the new cells
global_connect

save_stage scan
