# ==============================================================================
# eco_access.tcl
# Nets to route again around pins that an earlier ECO attempt could not reach
# ==============================================================================

# Instances named in BUILD/eco_access.txt (flow/common/eco_run.sh) had a pin
# without access point. The signal nets on each of them, and the nets of at
# most 16 pins on every cell within a micron of it, are returned, so that
# the router lays them afresh. Larger nets of the neighbours are kept: laid
# again, a 108-pin select net of slice run r13 came out 64 ps over the slew
# limit. Clock nets are kept, so that the tree's routed delays stay as they
# are.
proc access_nets {build} {
  set nets {}
  set path $build/eco_access.txt
  if {![file exists $path]} { return $nets }
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set block [ord::get_db_block]
  foreach name $names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $name, named in $path, is not in the database"
    }
    set box [$inst getBBox]
    set margin 1000
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set count 0
    foreach other [$block getInsts] {
      set b [$other getBBox]
      if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {$other ne $inst && [llength [$net getITerms]] > 16} continue
        dict set nets [$net getName] $net
        incr count
      }
    }
    puts "eco: $count pins around $name routed again (no access in an earlier attempt)"
  }
  return $nets
}
