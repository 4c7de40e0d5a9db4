# Top layout picture

# Read the stage
set stage $::env(EXEDRA_LSH_STAGE)
read_db $::env(EXEDRA_LSH_RESULTS)/$stage.odb

# Show macros, cells and pins over a faint power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# Save about 1,200 pixels across
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1200.0}]
save_image -resolution $resolution $::env(EXEDRA_LSH_IMAGE)
puts "image: $::env(EXEDRA_LSH_IMAGE)"
