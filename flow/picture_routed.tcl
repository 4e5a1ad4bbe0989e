# Layout picture of the routed chip for the run records

read_db $::env(BUILD_DIR)/final.odb
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
save_image -area [list 0 0 {*}[lrange [ord::get_die_area] 2 3]] -width 1000 $::env(PICTURE)
