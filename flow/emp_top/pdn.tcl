# ==============================================================================
# pdn.tcl
# Top power grid on M1 to M9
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
# The M9 straps are the top's supply pins and lie under the bumps, which
# stand 50 um apart for each rail with the rails offset by 25 um, so each
# rail's straps are 50 um apart and 25 um from the other rail's. M5 to M7
# carry the band's rails up to M8. The default via arrays break the cut
# spacing of V6 to V8, so their cut pitch is given.
#
# The band draws about 2 W/mm2, eight times the slice's logic. With M5 and
# M6 at 10.8 um and M7 and M8 at 25 um, run emp_top r13 dropped 3.6% on
# average and 16.8% at worst on VSS at sign-off. OpenROAD's analysis of the
# same placement, slices unpowered, gave 9.2 mV average and 96 mV worst on
# that grid, and 2.0 and 32 mV with the slice's M5 and M6 pitch of 5.4 um
# and M7 and M8 at 12.5 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 12.5 -offset 6.25
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 12.5 -offset 6.25
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------------------------
# The slice's supply pins are its M6 straps. M7 straps over each slice join
# them to the M8 straps, and no other top layer below M8 enters the slice.
#
# The north halo stops short of the first row's VSS rail, 1.08 um above the
# slices. At 1.08 um the rail reached M5 only in the channels and at the die
# edges, 11 stacks in all. On the release run's top, run emp_top r15, rebuilt
# with 0.81 um, the IR check (make ir-spec) fell from 4.06% (28.45 mV) to
# 1.80% (12.60 mV) on VSS.
define_pdn_grid -name slice -macro -cells emp_slice -voltage_domains CORE \
  -halo {1.08 1.08 1.08 0.81}
add_pdn_stripe  -grid slice -layer M7 -width 0.544 -spacing 0.128 -pitch 12.5 -offset 3.125
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Register file grid
# ------------------------------------------------------------------------------
# The register file supplies are M4 straps across each macro, tapped by M5.
# The register files held the worst drop of run r13 (117 mV on VSS). M5 at
# 1.35 um took the analysis above from 32 to 27 mV there.
macro_grid register_file fakeregfile_32x46 1.35

pdngen

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# The core reaches three die edges, so pdngen also makes pins of every rail
# and strap that meets them. The pins are rebuilt from the M9 straps alone.
rebuild_supply_pins M9

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which the grid analysis
# refuses. Placed cells are checked once they are legal.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
