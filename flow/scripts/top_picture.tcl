# Top layout picture

read_db $::env(TOP_PICTURE_ODB)

# Show cells, macros, pins and regions, without the power grid and routing, at
# the resolution given in um a pixel
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution $::env(TOP_PICTURE_RESOLUTION) $::env(TOP_PICTURE)
}
gui::show $view false
