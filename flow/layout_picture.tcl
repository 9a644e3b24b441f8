# Placed or routed layout without supply nets, for the run records.
read_db $::env(PICTURE_DB)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Standard cells are drawn only when they span a few pixels, so the picture
# is taken wide and reduced afterwards.
save_image -area $area -width 1600 $::env(PICTURE_OUT)
