# Power grid

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block pins on the TopMetal1 straps.
# TopMetal1 straps stay under 5 um wide, so the wide-line spacing rule never applies to them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# Metal5 carries no core straps over the rows. The grid tool drops the rail vias to TopMetal1 within about
# 8 um of any Metal5 strap, and joining rails to a strap along its length walls off Metal2 to Metal4.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 across the Metal4 supply pins, joined to the TopMetal1 straps
define_pdn_grid -macro -name sram_grid -voltage_domains CORE -cells [lmap master $sram_masters { set master }] \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
