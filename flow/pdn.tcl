# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps east to west, TopMetal1 straps north to south
# as the block's supply pins. TopMetal2 is left to the SoC.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The Metal5 pairs repeat every six rows. Placed centred on rails they blocked
# those rails' stacked vias to TopMetal1, which pdngen could not repair, so they
# start half a strap lower.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 45.36 -offset 9.34 -spacing 1.78
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The macros' supplies are Metal4 stripes. Metal5 straps at a pitch below the
# shortest of them (VDDARRAY! of the tag-context SRAM, 19 um) cross each one.
define_pdn_grid -name buffer_sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid buffer_sram -layer Metal5 -width 2.0 -pitch 36.0 -offset 8.0 -spacing 2.0
add_pdn_connect -grid buffer_sram -layers {Metal4 Metal5}
add_pdn_connect -grid buffer_sram -layers {Metal5 TopMetal1}

define_pdn_grid -name context_sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid context_sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0 -spacing 2.0
add_pdn_connect -grid context_sram -layers {Metal4 Metal5}
add_pdn_connect -grid context_sram -layers {Metal5 TopMetal1}
