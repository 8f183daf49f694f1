# ==============================================================================
# pdn.tcl
# Power grid procedures for both levels
# ==============================================================================

# Grid over every macro of one type
proc macro_grid {name cells pitch} {
  define_pdn_grid -name $name -macro -cells $cells -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe  -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 1.0
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}

# Supply pins from one layer's straps
proc rebuild_supply_pins {layer} {
  foreach name {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set straps {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $pin {*}$strap
    }
    $pin setPlacementStatus FIRM
  }
}
