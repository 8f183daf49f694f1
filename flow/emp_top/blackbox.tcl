# ==============================================================================
# blackbox.tcl
# Slice black box without instance parameters
# ==============================================================================

# The reader keeps the black-boxed slice's generate variables as instance
# parameters, which the flow's netlist readers refuse, so they are removed.
set dump [tee -q -s result.string dump t:emp_slice]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:emp_slice
}
