# Top power grid

# Connect cell, store and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid and ring
# Every TopMetal2 line is 4 um wide, below the width at which the wide-line spacing rule starts,
# and the ring still keeps 5 um between its two TopMetal2 lines.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 4.0 -spacings 5.0 -core_offsets 2.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Store macro grid
# The store macros' supply pins run upright on Metal4, so Metal5 straps cross them at a pitch that
# puts at least two on the periphery's VDD! band (the 38.8 um next to the pin edge).
define_pdn_grid -name store_grid -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid store_grid -layer Metal5 -width 2.0 -pitch 15.12 -offset 6.0
add_pdn_connect -grid store_grid -layers {Metal4 Metal5}
add_pdn_connect -grid store_grid -layers {Metal5 TopMetal1}

# Partition grid
# A partition brings its supply on TopMetal1 pins, and the top joins them where its TopMetal2
# stripes cross, with no straps of its own.
define_pdn_grid -name partition_grid -macro -cells lsh_table -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
