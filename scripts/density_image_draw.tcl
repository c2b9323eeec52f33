# Placement density picture view

# Show the cells and the placement density heat map of the north-east
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $::atu_area -resolution 0.1 $::atu_image
