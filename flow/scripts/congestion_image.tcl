# Routing congestion of a global route, routed again in this session with the flow's layer settings,
# as the GUI's heat map over the layout.
source [file join [file dirname [info script]] png_palette.tcl]
read_db $::env(RXV_ODB)
set block [ord::get_db_block]

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -allow_congestion -congestion_report_file [file rootname $::env(RXV_IMAGE)].rpt

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set channel [file tempfile picture congestion.ppm]
close $channel

set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area [list -2 -2 [expr {$die_width + 2}] [expr {$die_height + 2}]] -width 700 $picture
}
gui::show $view false
write_palette_png $picture $::env(RXV_IMAGE)
