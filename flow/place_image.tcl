# LAYOUT PICTURE (placed or routed database)
# save_image draws nothing until the window exists, so it runs inside gui::show.
read_db $::env(FRL_ODB)
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::env(FRL_IMAGE)
  gui::hide
} false
