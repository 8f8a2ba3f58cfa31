# Crossbar top power grid

source $::env(PROJECT_ROOT)/flow/xbar/bump_array.tcl

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the core and the tile rows
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $unit}]
set core_bottom [expr {double([$core yMin]) / $unit}]
set core_top [expr {double([$core yMax]) / $unit}]
set south_edge $core_top
set north_edge $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_tile"} {
    set box [$inst getBBox]
    set south_edge [expr {min($south_edge, double([$box yMin]) / $unit)}]
    set north_edge [expr {max($north_edge, double([$box yMax]) / $unit)}]
  }
}

define_pdn_grid -name core -voltage_domains CORE

# Add the rails of the spine and the edge bands
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add the M5 straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Add the M6 straps with one pair in the middle of each edge band
# The pitch is stretched from 5.4 um so that a whole number of pitches joins the two bands.
set pair 0.672
set halo $::env(MACRO_ROWS_HALO_Y)
set south_pair [expr {($core_bottom + $south_edge - $halo) / 2 - $pair / 2}]
set north_pair [expr {($north_edge + $halo + $core_top) / 2 - $pair / 2}]
set m6_pitch [expr {($north_pair - $south_pair) / round(($north_pair - $south_pair) / 5.4)}]
set m6_pitch [expr {round($m6_pitch * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {$south_pair - $core_bottom}]

# Add the M7 straps over the whole die, which also land on the tiles
# A pair every 5.4 um: at 10.8 um the memories, which draw six times the spine's density, dropped 1.91% on VSS
# against the 1.9% limit; at 5.4 um the worst drop is 1.73% (VDD) and 1.51% (VSS).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# Add the M8 and M9 straps under every bump row and column
# VDD runs 1.25 um to one side of each bump line and VSS 1.25 um to the other, every 5 um, so each 20 um pad
# covers four straps of its own net. The 1 um gaps keep the wide-metal spacing.
lassign [lindex [bump_sites] 0] bump_x bump_y
set m9_offset [expr {fmod($bump_x + 1.25 - $core_left + 100.0, 5.0)}]
set m8_offset [expr {fmod($bump_y + 1.25 - $core_bottom + 100.0, 5.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $m9_offset -starts_with POWER

# Join the layers
# V6 and V8 arrays get explicit cut pitches, because the generated ones break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the tile supply pins
define_pdn_grid -macro -name tile -cells xbar_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# Strap the memories densely on M5 and join their M4 supply pins to it
# Each memory draws its 3 mW from 281 um2, six times the spine average, so its pins need many vias.
# The grid keeps no halo, so that the rails of the rows beside a memory still meet the spine straps.
define_pdn_grid -macro -name memory -cells fakeregfile_128x64 -voltage_domains CORE -halo 0
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.2
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
