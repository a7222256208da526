# Picture of the placed design from its DEF (openroad, QT_QPA_PLATFORM=offscreen)
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PLACED_DEF)

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $::env(PICTURE_FILE)
} false
