read_db $::env(RESULTS_DIR)/6_final.odb

# the GUI runs offscreen, and only through gui::show in a session without -gui
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 3 $::env(REPORTS_DIR)/6_route.png
} false
