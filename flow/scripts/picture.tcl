# ==============================================================================
# picture.tcl
# Small picture of the placed or routed layout
# ==============================================================================

read_db $::env(PLACED_DB)
set show_routing [expr {[info exists ::env(SHOW_ROUTING)] && $::env(SHOW_ROUTING)}]

# The picture is drawn by a GUI session opened from this batch session.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $::show_routing
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 800.0}] $::env(PICTURE)
}
gui::show $view false
