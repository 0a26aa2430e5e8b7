# ============================================================================
# top_pdn.tcl : top grid, SRAM straps and partition connections
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Spine rows rise from Metal1 straight to TopMetal1, which crosses every
# partition and SRAM. TopMetal2 carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 60.48 -spacing 6.40 -offset 20.16
add_pdn_stripe -grid core -layer TopMetal2 -width 3.20 -pitch 60.48 -spacing 6.40 -offset 20.16 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The kit's grid never reaches an SRAM: its VDD!, VDDARRAY! and VSS! pins run
# upright on Metal4, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
    -grid_over_boundary -halo {10 10 10 10}

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 15.12 -spacing 5.56 -offset 6.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition's supply pins are its Metal5 straps. TopMetal1 stripes of the
# core grid pass over it, and only the vias between the two are added here.
define_pdn_grid -name partition -macro -instances {u_corr0 u_corr1 u_corr2 u_corr3} -voltage_domains CORE

add_pdn_connect -grid partition -layers {Metal5 TopMetal1}
