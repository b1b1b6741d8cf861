# a GUI session stays open after an error, so any error ends it here
if {[catch {
  read_db $::env(IMAGE_DB)
  set block [ord::get_db_block]
  set image $::env(IMAGE)
  set routed [grt::have_detailed_route $block]

  # tiles, top cells, blockages and pins; signal wires once routed, never the supply mesh
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $routed
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # a headless session has no window size yet, so each picture names its area
  set die [$block getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  save_image -area $area -width 2400 $image

  # the centre column: top logic over the keep-out
  set keepout [[lindex [$block getObstructions] 0] getBBox]
  set margin [ord::microns_to_dbu 12]
  set area [lmap value [list [expr {[$keepout xMin] - $margin}] 0 [expr {[$keepout xMax] + $margin}] [$die yMax]] {
    ord::dbu_to_microns $value
  }]
  save_image -area $area -width 1200 [file rootname $image]_centre.png
} message]} {
  puts "image: $message"
  exit 1
}
exit
