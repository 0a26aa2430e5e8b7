# ============================================================================
# corr_pdn.tcl : partition power grid, pins on Metal5
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Metal5 stripes are the partition's supply pins. The top's TopMetal1 stripes
# land on them wherever they cross, so they run to the partition's edges.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.00 -pitch 40.32 -spacing 4.00 -offset 10.08
add_pdn_stripe -grid core -layer Metal5 -width 2.00 -pitch 37.80 -spacing 4.00 -offset 9.45 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
