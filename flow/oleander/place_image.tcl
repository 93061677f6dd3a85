# Pictures of the placed top: the layout, and the placer's congestion estimate
read_db $::env(RESULTS_DIR)/3_place.odb
set out $::env(OUT_DIR)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1800 $out/oleander_placed.png

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
save_image -area $area -width 1800 $out/oleander_congestion.png
