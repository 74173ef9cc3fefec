# ----------------------------------------------------------------------------
# pdn.tcl
# Tile power grid, rails and M5 supply straps
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================

# The M5 straps are the tile's supply pins, where the top's M6 straps land.
# Nothing is drawn above M5, which the top keeps for its own wiring.
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, one VDD and VSS pair every 2.7 um. The top's grid analysis draws
# the tile's current at the middle of each supply pin, so the pitch sets
# the current of each such node and the drop around it.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
