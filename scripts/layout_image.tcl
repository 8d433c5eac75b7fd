# Layout picture of a placed or routed database, for runs/ and the README
# Run: LAYOUT_DB=... LAYOUT_PNG=... openroad -no_init scripts/layout_image.tcl
# LAYOUT_ROUTED=1 shows the routing of M3 to M7 without the density map.
read_db $::env(LAYOUT_DB)
set ::layout_routed [expr {[info exists ::env(LAYOUT_ROUTED)] && $::env(LAYOUT_ROUTED)}]

set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Blockages/*" visible true
  if {!$::layout_routed} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  } else {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
  }
  save_image -resolution 0.5 $::env(LAYOUT_PNG)
}

# The picture is taken once the window exists
gui::show $view false
exit
