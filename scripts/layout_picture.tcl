# Layout picture
#
# Usage: PICTURE_DB=X.odb PICTURE_PNG=Y.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# Draws the cells and macros without supply nets, at 0.45 um a pixel.

read_db $::env(PICTURE_DB)

set draw {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/*" visible false
  save_image -resolution 0.45 $::env(PICTURE_PNG)
}
gui::show $draw false
