# ==============================================================================
# pins.tcl
# Ordered pin rows along one die edge
# ==============================================================================

# Ports that match each pattern in turn, every bus in ascending bit order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name in $names} continue
      set bit 0
      regexp {^(.*)\[(\d+)\]$} $name -> base bit
      lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Pins at an even pitch on the given edge (north or south: x from start;
# west or east: y from start), each centred on a routing track
proc place_pin_row {names edge layer start pitch} {
  suppress_message PPL 70
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDefUnits]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set along [expr {$edge in {north south}}]
  if {$along} {
    set tracks [$grid getGridX]
    set edge_coordinate [expr {($edge eq "north" ? [$die yMax] : [$die yMin]) / double($dbu)}]
  } else {
    set tracks [$grid getGridY]
    set edge_coordinate [expr {($edge eq "east" ? [$die xMax] : [$die xMin]) / double($dbu)}]
  }
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set track_offset [expr {[lindex $tracks 0] / double($dbu)}]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $pitch}]
    set position [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
    if {$along} {
      place_pin -pin_name $name -layer $layer -location [list $position $edge_coordinate] \
        -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $edge_coordinate $position] \
        -pin_size [list [expr {4 * $width}] $width] -force_to_die_boundary
    }
    incr index
  }
}
