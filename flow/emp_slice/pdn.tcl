# ==============================================================================
# pdn.tcl
# Slice power grid on M1 to M6
# ==============================================================================

source flow/common/setup.tcl
source flow/common/pdn.tcl
load_stage floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The M6 straps are the slice's supply pins, which the top reaches through M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supplies are M4 straps across each macro, tapped by M5 straps
macro_grid sram fakeram_256x128 5.4

pdngen

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# The core reaches the die edge, so pdngen also puts the rails and M5 straps
# into the supply pins where they meet it. The pins are rebuilt from M6 alone.
rebuild_supply_pins M6

save_stage pdn
