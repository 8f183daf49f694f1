# ==============================================================================
# floorplan.tcl
# Top outline, slice row, register files and pins
# ==============================================================================

source flow/common/setup.tcl
source flow/common/pins.tcl

# ------------------------------------------------------------------------------
# Slice abstract
# ------------------------------------------------------------------------------
# The slice abstract obstructs every layer over its whole outline and 23 nm
# past its north edge, so over its pins too, and the router then finds no
# access to any slice pin (DRT-0073). The top reads a copy whose obstructions
# stop 54 nm below the pins, and blocks that band again on the top around the
# pins (see the slice row). The copy is the abstract for the GDS and sign-off.
set lef_in [open $views/emp_slice.lef]
set lef_text [read $lef_in]
close $lef_in
set pin_bottom 1e9
set pin_text [string range $lef_text 0 [string first "\n  OBS" $lef_text]]
foreach {- bottom} [regexp -all -inline {LAYER M5 ;\s+RECT\s+\S+\s+(\S+)\s+\S+\s+\S+\s*;} $pin_text] {
  set pin_bottom [expr {min($pin_bottom, $bottom)}]
}
set band_cut [expr {$pin_bottom - 0.054}]
set lef_out [open $build/emp_slice.lef w]
set in_obs 0
foreach line [split [string trimright $lef_text "\n"] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {$in_obs && [regexp {^(\s*RECT\s+\S+\s+\S+\s+\S+\s+)(\S+)(\s*;.*)$} $line -> head top tail]} {
    set line [format "%s%.3f%s" $head [expr {min($top, $band_cut)}] $tail]
  }
  puts $lef_out $line
}
close $lef_out
set macro_lefs [list $platform/lef/fakeregfile_32x46.lef $build/emp_slice.lef]

read_physical_views
read_verilog $build/1_synth.v
link_design emp_top
set slice_master [[ord::get_db] findMaster emp_slice]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Width: the four slices of the abstract, flush with the west and east edges,
# with plain channels of 150 sites (8.10 um) between them, rounded down to the
# M5 track pitch (8.064 um, 149.3 sites). The slice is a whole number of tracks wide, so
# every slice's pins then lie on the top's M5 tracks. Height: the nearest
# even number of rows to 3.5:1. The core stops eight rows below the north
# edge, so that no supply strap reaches the stage pins.
set dbu          [[ord::get_db_block] getDefUnits]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set site_width   0.054
set row_height   0.270
set track_pitch  0.048
set channel      [expr {$track_pitch * floor(150 * $site_width / $track_pitch)}]
set die_width    [expr {4 * $slice_width + 3 * $channel}]
set die_height   [expr {2 * $row_height * round($die_width / 3.5 / (2 * $row_height))}]
set north_margin [expr {8 * $row_height}]
puts [format "outline %.3f x %.3f um (%.3f:1), slice %.3f x %.3f um, channel %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width [expr {$die_height - $north_margin}]]
source $platform/openRoad/make_tracks.tcl
read_constraints

# ------------------------------------------------------------------------------
# Slice row
# ------------------------------------------------------------------------------
# Slice s stands at s x (slice width + channel) on the south edge, unmirrored,
# so that lane P of every slice lies under the same quarter of its north edge
set slice_pitch [expr {$slice_width + $channel}]
set tech [ord::get_db_tech]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "emp_slice"} continue
  set name [$inst getName]
  if {![regexp {^u_slice([0-3])$} $name -> slice]} {
    error "unexpected slice $name"
  }
  place_macro -macro_name $name -location [list [expr {$slice * $slice_pitch}] 0] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  error "found $placed of 4 slices"
}

# The band that the top's copy of the abstract opens holds the slice's own
# wires at its edge. It is blocked on the top on every layer up to M6 but M5,
# and on M5 below the pins, so the top's wires reach only the pins there.
set block [ord::get_db_block]
set band_cut   [expr {round($band_cut * $dbu)}]
set pin_bottom [expr {round($pin_bottom * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emp_slice"} continue
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] + $band_cut}]
  foreach layer {M1 M2 M3 M4 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] [expr {[$box yMax] + 23}]
  }
  odb::dbObstruction_create $block [$tech findLayer M5] [$box xMin] $y0 [$box xMax] [expr {[$box yMin] + $pin_bottom}]
}

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------
# The five files of port N stand in a row above slice N, under the port's
# pins: result files 0 and 1, the handle file, result files 2 and 3. Every
# file has its pins on the west edge, with a 10.80 um gap there for the hold
# buffers and the port's read and write logic. The row's base is a multiple
# of 2.16 um, so that the M4 pins lie on their tracks.
set file_width  6.08
set file_height 16.80
set file_gap    10.80
set file_pitch  [expr {$file_width + $file_gap}]
set file_base   [expr {2.16 * floor(($die_height - $north_margin - 30.0 - $file_height) / 2.16)}]
set file_order  {u_result_rf0 u_result_rf1 u_handle_rf u_result_rf2 u_result_rf3}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set name [$inst getName]
  if {![regexp {^u_port([0-3])\.(u_\w+_rf\d?)\.u_macro$} $name -> port file]} {
    error "unexpected register file $name"
  }
  set index  [lsearch -exact $file_order $file]
  set centre [expr {$port * $slice_pitch + $slice_width / 2}]
  set x [expr {$centre + ($index - 2) * $file_pitch - $file_width / 2 + $file_gap / 2}]
  set x [expr {$site_width * round($x / $site_width)}]
  place_macro -macro_name $name -location [list $x $file_base] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 20} {
  error "found $placed of 20 register files"
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# Rows start 1.08 um above the slices. The channels between the slices get
# none and stay free of cells, and no rail lies on the south die edge, where
# it would lose its vias.
set block       [ord::get_db_block]
set band_bottom [expr {$slice_height + 1.08}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($band_bottom * $dbu)} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# The register files' write masks are tied high and their unused data bits
# low. Each pin gets a tie cell of its own, so that no constant net spans the
# die.
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

# ------------------------------------------------------------------------------
# North pins
# ------------------------------------------------------------------------------
# Each stage group is centred over its slice and front end, in stage order
# from west to east, with the core clock and reset at the centre of the edge
set pin_pitch 0.576
proc stage_ports {stage} {
  return [ordered_ports [list stage${stage}_req_valid stage${stage}_req_bucket* \
    stage${stage}_req_key* stage${stage}_req_handle* stage${stage}_req_ready \
    stage${stage}_rsp_ready stage${stage}_rsp_valid stage${stage}_rsp_handle* \
    stage${stage}_rsp_hit stage${stage}_rsp_action* stage${stage}_rsp_location* \
    stage${stage}_rsp_ecc_corrected stage${stage}_rsp_ecc_error]]
}
for {set stage 0} {$stage < 4} {incr stage} {
  set names  [stage_ports $stage]
  set centre [expr {$stage * $slice_pitch + $slice_width / 2}]
  place_pin_row $names north M5 [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2}] $pin_pitch
}
place_pin_row {rst_n clk} north M5 [expr {$die_width / 2 - $pin_pitch / 2}] $pin_pitch

# ------------------------------------------------------------------------------
# West and east pins
# ------------------------------------------------------------------------------
# The control port and management clock on the west edge, the test ports on
# the east edge, both centred in the band above the slices
set band_top [expr {$die_height - $north_margin}]
set west [ordered_ports {ctl_req ctl_write ctl_addr* ctl_wdata* mgmt_clk mgmt_rst_n ctl_ack ctl_rdata*}]
set east [ordered_ports {scan_en test_mode scan_in* scan_out*}]
foreach edge {west east} {
  set names [set $edge]
  set start [expr {($band_bottom + $band_top - ([llength $names] - 1) * $pin_pitch) / 2}]
  place_pin_row $names $edge M4 $start $pin_pitch
}

set pin_count [llength [get_ports *]]
set placed_count [expr {4 * [llength [stage_ports 0]] + 2 + [llength $west] + [llength $east]}]
if {$placed_count != $pin_count} {
  error "pin order holds $placed_count of $pin_count ports"
}

save_stage floorplan
