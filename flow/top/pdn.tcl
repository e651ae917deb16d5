# ===========================================================================
# pdn.tcl : top supply grid from the bumps to tiles, banks and rows
# ===========================================================================

# ===========================================================================
# Nets and domain
# ===========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Top grid
# ===========================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails, only where the channels and cavities have rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 straps run north to south over the whole die, 5.4 um apart, and carry
# the supply down to the tiles, the banks and the rows. Top signals keep
# the rest of M7.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -spacing 4.856 -offset 2.0

# Horizontal M8 mesh, power only
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 12.5 -spacing 4.65 -offset 2.0

# M9 straps lie under the bump columns: VDD at x = 12 + 50i, VSS at
# x = 37 + 50i, each 1.6 um wide and centred on its bumps. The offset is
# to the first strap's centre, and without -starts_with the first strap
# was VSS, so both rails sat under the other rail's bumps.
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 50 -spacing 23.4 -offset 12.0 \
  -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}

# Default V8 arrays break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Tiles
# ===========================================================================

# The tiles' M6 supply pins meet the M7 straps. The default V6 arrays stand
# 34 nm apart, closer than the deck allows.
define_pdn_grid -macro -cells acq_tile -name tile -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# ===========================================================================
# Window banks
# ===========================================================================

# The banks' M4 supply bars meet the M7 straps through stacked vias.
define_pdn_grid -macro -cells fakeram_256x64 -name bank -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid bank -layers {M4 M7} -cut_pitch {0.34 0.08}
