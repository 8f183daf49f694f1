# ==============================================================================
# floorplan.tcl
# Slice outline, SRAM row, taps and north pins
# ==============================================================================

source flow/common/setup.tcl
source flow/common/pins.tcl

read_physical_views
read_verilog $build/synth.v
link_design emp_slice

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Width: four bank tiles of two 16.72 um SRAMs around a 15.16 um channel,
# 4 x 48.60 = 194.40 um (3600 sites), and 2.808 um (52 sites) at each end,
# 200.016 um in all. Height: the SRAMs (11,235.8 um2) and 3,700 um2 of placed
# cells with taps, scan and repair (placed run r04: 3,703.7 um2) over 52% of
# the core, rounded up to an even number of rows.
#
# The core starts 2.16 um (eight rows) above the die edge. A rail on the die
# edge loses its vias, which leaves the lowest rail of each SRAM channel
# unconnected, and 2.16 um also keeps the SRAM pins on the M4 tracks.
set site_width   0.054
set row_height   0.270
set sram_width   16.72
set sram_height  84.00
set channel      15.16
set edge         [expr {52 * $site_width}]
set tile_width   [expr {2 * $sram_width + $channel}]
set slice_width  [expr {4 * $tile_width + 2 * $edge}]
set placed_cells 3700.0
set utilization  0.52
set macro_area   [expr {8 * $sram_width * $sram_height}]
set pair_rows    [expr {ceil(($macro_area + $placed_cells) / $utilization / $slice_width / (2 * $row_height))}]
set core_height  [expr {$pair_rows * 2 * $row_height}]
set bottom       [expr {8 * $row_height}]
set slice_height [expr {$bottom + $core_height}]
puts [format "outline %.3f x %.3f um, core %.3f um high" $slice_width $slice_height $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $slice_width $slice_height] \
  -core_area [list 0 $bottom $slice_width $slice_height]
source $platform/openRoad/make_tracks.tcl
read_constraints

# The top row's upper rail would lie on the die's north edge, where pdngen
# drops every via because half of it lies outside. That VSS rail was then
# fed from its ends alone, and its cells saw 2.5% of static drop (run r12).
# The row is removed, so that the uppermost rail is the one below it.
set die [[ord::get_db_block] getDieArea]
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMax] >= [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# ------------------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------------------
# Bank b is the tile at 2.808 + b x 48.60 um. Its lo macro is on the
# left and mirrored (MY), so that both pin edges face the channel. Tiles meet
# back to back, where no pins lie.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {^u_bank([0-3])\.(g_hi_used\.)?u_sram_(lo|hi)\.u_macro$} $name -> bank - half]} {
    error "unexpected macro $name"
  }
  if {$half eq "lo"} {
    set x [expr {$edge + $bank * $tile_width}]
    set orientation MY
  } else {
    set x [expr {$edge + $bank * $tile_width + $sram_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "found $placed of 8 SRAMs"
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# A 1.08 um keep-out around each SRAM leaves its M4 pins free for access.
# The 1.7 um of rows left beside the outer SRAMs are reached only from the
# north, so rows under 5 um are dropped.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08 \
  -row_min_width 5.0

# ------------------------------------------------------------------------------
# North pins
# ------------------------------------------------------------------------------
# Lanes 0 and 1 to the west, lanes 2 and 3 to the east, the bucket write in the
# middle with the clock, reset and test pins at the centre of the edge
proc lane_patterns {lane} {
  return [list lane${lane}_req_valid lane${lane}_req_tag* lane${lane}_req_bank* \
    lane${lane}_req_row* lane${lane}_req_key* lane${lane}_credit \
    lane${lane}_rsp_valid lane${lane}_rsp_tag* lane${lane}_rsp_hit \
    lane${lane}_rsp_action* lane${lane}_rsp_location* \
    lane${lane}_rsp_ecc_corrected lane${lane}_rsp_ecc_error]
}
set west   [ordered_ports [concat [lane_patterns 0] [lane_patterns 1]]]
set centre [ordered_ports {wr_valid wr_bank* wr_row*}]
for {set bit 0} {$bit < 128} {incr bit} { lappend centre "wr_data\[$bit\]" }
lappend centre {*}[ordered_ports {rst_n scan_en test_mode clk scan_in* scan_out*}]
for {set bit 128} {$bit < 256} {incr bit} { lappend centre "wr_data\[$bit\]" }
set east   [ordered_ports [concat [lane_patterns 2] [lane_patterns 3]]]
set north  [concat $west $centre $east]

set pin_count [llength [get_ports *]]
if {[llength $north] != $pin_count} {
  error "pin order holds [llength $north] of $pin_count ports"
}
set pin_pitch 0.288
set pin_start [expr {($slice_width - ($pin_count - 1) * $pin_pitch) / 2}]
place_pin_row $north north M5 $pin_start $pin_pitch

save_stage floorplan
