# ==============================================================================
# abstract.tcl
# Abstract LEF of a hardened level
# ==============================================================================

source flow/common/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$level.partial.lef

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------
# The bloated obstructions pass the outline and cover the pins. They are cut
# back to the outline, and on each layer where the database keeps a routing
# obstruction along the north edge (the pin band) to that obstruction's lower
# edge, so that the level above reaches the pins through the band.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDefUnits])}]
set width  [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMax] < [$die yMax]} continue
  set layer [[$box getTechLayer] getName]
  set lower [expr {[$box yMin] / $dbu}]
  if {![info exists band_bottom($layer)] || $lower < $band_bottom($layer)} {
    set band_bottom($layer) $lower
  }
}

set in  [open $build/views/$level.partial.lef]
set out [open $build/views/$level.lef w]
set in_obstructions 0
set layer ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
  if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
  if {$in_obstructions} {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
      set top [expr {[info exists band_bottom($layer)] ? $band_bottom($layer) : $height}]
      set line [format "%s%g %g %g %g%s" $head [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $top)}] $tail]
    }
  }
  puts $out $line
}
close $in
close $out
file delete $build/views/$level.partial.lef
foreach layer [lsort [array names band_bottom]] {
  puts [format "abstract: %s obstructions end at %.3f um, under the pin band" $layer $band_bottom($layer)]
}
