# Partition power grid

# Connect cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 carries the supply pins that the top joins from TopMetal2, so no ring is drawn. Metal5
# stays free for signals outside the memories, because its straps would run parallel to the rails.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Memory grid
# The memories' supply pins run upright on Metal4, so Metal5 straps cross them at a pitch that puts
# at least two on the periphery's VDD! band (the lowest 38.8 um of the macro).
define_pdn_grid -name memory_grid -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -pitch 15.12 -offset 6.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
