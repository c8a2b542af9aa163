# ------------------------------------------------------------------------------
# pdn.tcl - power grid from the rails to the M9 mesh
# ------------------------------------------------------------------------------

# --- Supply nets --------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --- Core grid ----------------------------------------------------------------

# Rails on M1 and M2, M5 and M6 straps that leave most of the middle layers
# to the dump buses, and the M8 and M9 mesh that takes the bumps. The M5
# pitch of 2.7 um and the wider M6 straps hold the static drop of the lanes
# and spine, where the current density is highest, and give each coherent
# memory two M5 straps across its M4 supply pins.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018               -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018               -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 10.80 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.200 -pitch 10.80 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.200 -pitch 10.80 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 cut spacing of the rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --- Memories -----------------------------------------------------------------

# The core grid's M5 straps cross the memories and land on their M4 pins.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
