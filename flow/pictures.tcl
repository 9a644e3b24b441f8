source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(PICTURE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# CONGESTION
# The database keeps no guides, so the routed design is routed globally
# once more with the flow's settings for the map.
if {$stage eq "5_1_grt"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width 1000 $::env(REPORTS_DIR)/5_1_grt_congestion.png
} else {
  save_image -area $area -width 900 $::env(REPORTS_DIR)/${stage}_layout.png
}
