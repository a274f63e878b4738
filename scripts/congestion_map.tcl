# Routing congestion of a level's global-routed database, dumped from OpenROAD's "Routing" heat
# map (the most used layer in each tile, in %). The heat map lives in the GUI, so this runs
# under openroad -gui with an offscreen display (scripts/congestion_map.sh). The global route is
# run again on build/LEVEL/grt.odb with the level's own adjustments and options, since the
# database keeps no routing usage.

source flow/common/backend_load.tcl
read_corner_libs
read_db $out/grt.odb
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock M4-$route_top_layer
dict for {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment [string map [list TOP $route_top_layer] $layers] $adjustment
}
if {![info exists route_grt_options]} {
  set route_grt_options {}
}
global_route -congestion_iterations 100 {*}$route_grt_options
gui::dump_heatmap Routing $::env(MAP)
if {![file exists $::env(MAP)] || [file size $::env(MAP)] == 0} {
  puts "no heat map written to $::env(MAP)"
  exit 1
}
exit 0
