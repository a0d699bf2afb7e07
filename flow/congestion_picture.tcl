# ============================================================================
# congestion_picture.tcl  Global-route congestion map of a database
# ============================================================================
# Runs in openroad -gui, since the heat map exists only there. The global
# route of PICTURE_INPUT is run again in this session with the flow's layer
# adjustments, as the heat map reads the router's own grid, and the map of
# routing congestion is saved with the macros and without nets or cells.
read_db $::env(PICTURE_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $::env(PICTURE_OUTPUT)
puts "picture: routing congestion of $::env(PICTURE_INPUT) written to $::env(PICTURE_OUTPUT)"
exit
