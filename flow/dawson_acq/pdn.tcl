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
# and spine, where the current density is highest.
#
# M8 and M9 carry no signals (signals stop at M7), so their straps sit on
# a 5.4 um pitch: each 16 um bump pad then lands on three M9 straps of its
# rail instead of one or two, and the current that leaves a bump spreads
# over three times the metal on its way to the spine. On the 10.8 um pitch
# the M8 and M9 mesh took most of the drop between the bumps and the spine.
# VSS comes first, its centre 4.0 um inside the core; VDD follows 2.7 um on.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018               -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018               -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 10.80 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.40  -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.40  -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 cut spacing of the rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --- Memories -----------------------------------------------------------------

# The SRAMs have horizontal M4 supply pins across their whole width, on a
# 0.768 um pitch per rail; the core grid's M5 straps cross them and land on
# every pin.
set coherent_master [lindex [dict get $memory_roles coherent] 0]
set other_masters   [lsearch -all -inline -not -exact $memory_masters $coherent_master]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $other_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

# The four coherent register files are 6.08 x 16.80 um each and draw as much
# as an SRAM ten times their size, from eleven horizontal M4 pins per rail
# (1.536 um pitch). The core grid's M5 straps cross each of them only twice
# per rail, and its M7 straps may miss them altogether. Their own grid:
#   M5 straps on a 1.2 um pitch, five per rail, across every M4 pin;
#   M6 straps on the M4 pins' 1.536 um pitch, eleven per rail;
#   M7 straps on a 2.176 um pitch, up to the core grid's M8 straps.
define_pdn_grid -name coherent -voltage_domains CORE -macro -cells $coherent_master \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid coherent -layer M5 -width 0.120 -spacing 0.480 -pitch 1.200 -offset 0.300
add_pdn_stripe -grid coherent -layer M6 -width 0.288 -spacing 0.480 -pitch 1.536 -offset 0.200
add_pdn_stripe -grid coherent -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.300
add_pdn_connect -grid coherent -layers {M4 M5}
add_pdn_connect -grid coherent -layers {M5 M6}
add_pdn_connect -grid coherent -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid coherent -layers {M7 M8}

pdngen
