# Global-route congestion of a placed database, as a picture
# The database holds no global routes, so they are made again with the flow's
# layer adjustments, and the router's congestion heat map is saved.
read_db $::env(PICTURE_DATABASE)
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 1400 $::env(PICTURE)
gui::dump_heatmap Routing $::env(PICTURE).csv
exit
