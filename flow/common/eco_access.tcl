# ==============================================================================
# eco_access.tcl
# Nets to route again around pins that an earlier ECO attempt could not reach
# ==============================================================================

# Instances named in the file that ECO_ACCESS names (flow/common/eco_run.sh),
# and those given as extra, had a pin without access point. The signal nets
# on each of them, and the nets of at most 16 pins on every cell within a
# micron of it, are returned, so that the router lays them afresh. Larger nets of the neighbours are kept: laid
# again, a 108-pin select net of slice run r13 came out 64 ps over the slew
# limit. Clock nets are kept, so that the tree's routed delays stay as they
# are.
proc access_nets {extra} {
  set nets {}
  set names $extra
  set path ""
  if {[info exists ::env(ECO_ACCESS)]} {
    set path $::env(ECO_ACCESS)
    if {![file exists $path]} { error "eco: access list $path does not exist" }
    set file [open $path]
    lappend names {*}[split [string trim [read $file]] "\n"]
    close $file
  }
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $name, named in [expr {$path eq "" ? "the round's script" : $path}], is not in the database"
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

# The nets given, and those that access_nets returns for the access list
# and the extra instances, lose their wires, and the incremental global
# route that the round opened ends on them, so that the detailed router
# lays them afresh
proc reroute_nets {nets {extra {}}} {
  dict for {name net} [access_nets $extra] {
    dict set nets $name $net
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $nets] nets rerouted"
  global_route -end_incremental
}
