# Routing congestion of a level's global-routed database, dumped from OpenROAD's "Routing" heat
# map (the most used layer in each tile, in %). The heat map lives in the GUI, so this runs
# under openroad -gui with an offscreen display (scripts/congestion_map.sh). The global route is
# run again on build/LEVEL/STAGE.odb with the level's own adjustments and options, since the
# database keeps no routing usage. With ITERATIONS set, it stops after that many congestion
# iterations and keeps the overflow that is left.

source flow/common/backend_load.tcl
read_corner_libs
read_db $out/$::env(STAGE).odb
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock M4-$route_top_layer
dict for {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment [string map [list TOP $route_top_layer] $layers] $adjustment
}
if {![info exists route_grt_options]} {
  set route_grt_options {}
}
if {$::env(ITERATIONS) ne ""} {
  global_route -congestion_iterations $::env(ITERATIONS) -allow_congestion -verbose {*}$route_grt_options
} else {
  global_route -congestion_iterations 100 -verbose {*}$route_grt_options
}
gui::dump_heatmap Routing $::env(MAP)
if {![file exists $::env(MAP)] || [file size $::env(MAP)] == 0} {
  puts "no heat map written to $::env(MAP)"
  exit 1
}
exit 0
