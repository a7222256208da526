# Picture of a placed or routed design from its DEF (openroad, QT_QPA_PLATFORM=offscreen)
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# A routed design shows its signal and clock wires; the supply straps would hide them.
set show_wires [expr { [info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) }]
set resolution [expr { [info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2 }]

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if { $show_wires } {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  save_image -resolution $resolution $::env(PICTURE_FILE)
} false
