# ==============================================================================
# final.tcl
# Final netlist writer for both levels
# ==============================================================================

# Netlist without fillers, taps and end caps
proc write_netlist {file} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $file
}
