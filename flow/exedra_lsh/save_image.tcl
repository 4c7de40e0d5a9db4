# Top layout picture

# Read the stage
read_db $::env(EXEDRA_LSH_RESULTS)/$::env(EXEDRA_LSH_STAGE).odb

# Show macros, cells and pins without the power grid and tracks
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# Save the whole die, 1,200 pixels across
# The viewer leaves out cells smaller than a pixel, and at 800 pixels across this die every standard
# cell is, so the picture would show the macros alone.
set block [ord::get_db_block]
set die [$block getDieArea]
save_image -width 1200 \
    -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    $::env(EXEDRA_LSH_IMAGE)
puts "image: $::env(EXEDRA_LSH_IMAGE)"
exit
