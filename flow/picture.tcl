# Layout picture of the placed chip for the run records

read_db $::env(BUILD_DIR)/3_place.odb
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area [list 0 0 {*}[lrange [ord::get_die_area] 2 3]] -width 400 $::env(PICTURE)
