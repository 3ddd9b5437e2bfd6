# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The block's supply pins are the TopMetal1 straps, carried to the die edge. TopMetal2 is left to
# the chip grid, which lands on the straps.
# Metal5 stripes stay over the SRAMs: over the cells, a Metal5 stripe keeps the Metal1 to TopMetal1
# stacks of the other net off the four nearest rails on each side, which pdngen can't repair (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins that the core grid never meets:
# Metal5 stripes across the whole macro cross every one of them and the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(SWS_SRAM) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
