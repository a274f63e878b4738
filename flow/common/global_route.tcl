# Global route, repair on its parasitics, antenna check

source flow/common/backend_load.tcl
load_backend_stage cts

# the level's own global_route options, if any
if {![info exists route_grt_options]} {
  set route_grt_options {}
}

# Lower layers carry the pin access, so M2 and M3 keep more of their tracks free, by level.
dict for {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment [string map [list TOP $route_top_layer] $layers] $adjustment
}

log_step global_route
global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion.rpt -verbose \
  {*}$route_grt_options
estimate_parasitics -global_routing
report_backend_timing grt_before_repair

# repair on routed parasitics
# The resizer reroutes what it changes, and the placer's moves are rerouted incrementally.
log_step repair_design
set repair_design_args {}
if {[info exists design_slew_margin]} {
  lappend repair_design_args -slew_margin $design_slew_margin
}
keeping_sizes [list repair_design {*}$repair_design_args]
set setup_slack [worst_slack_ps max]
set hold_slack [worst_slack_ps min]
# Hold is repaired here on the global routes' parasitics (route_grt_hold_repair 1, the default),
# on the placement estimate after the setup repair (placement), or left to the post-route ECO (0).
if {![info exists route_grt_hold_repair]} {
  set route_grt_hold_repair 1
}
# A level may keep setup margin here for what detailed routing takes away (route_grt_setup_margin).
if {![info exists route_grt_setup_margin]} {
  set route_grt_setup_margin 0
}
if {$setup_slack < $route_grt_setup_margin || ($route_grt_hold_repair == 1 && $hold_slack < $backend_hold_margin)} {
  log_step repair_timing
  repair_timing -setup -setup_margin $route_grt_setup_margin -skip_last_gasp -repair_tns 100
  if {$route_grt_hold_repair == 1} {
    repair_hold_rounds $backend_hold_margin
  }
}
global_connect
# Every global_route call sets the router's flags afresh, so the incremental calls repeat the
# level's options. Without them the nets that the repair changes were routed without
# -resistance_aware, on the high-resistance lower layers (run T16's ECO reroutes of spine nets
# carried about twice the resistance of the route stage's for a like capacitance).
global_route -start_incremental {*}$route_grt_options
# On the global routes' parasitics each hold buffer is routed again at once, which at the top
# took over a minute a buffer (run T7a). On the placement estimate the buffers go in together
# and the incremental route below takes them all; the setup repair's flavour swaps had taken
# FF hold from +2.4 to -24.5 ps (run T12a). The buffers go in inside the incremental route, so
# that the router knows their nets: put in before it, the placer's moves crashed the router's
# bookkeeping (signal 11 in GlobalRouter::addDirtyNet, run T12).
if {$route_grt_hold_repair eq "placement"} {
  log_step repair_hold_placement
  estimate_parasitics -placement
  puts "hold on the placement estimate: [worst_slack_ps min] ps, setup [worst_slack_ps max] ps"
  repair_hold_rounds $backend_hold_margin
}
detailed_placement
global_route -end_incremental {*}$route_grt_options -congestion_report_file $out/grt_congestion_repair.rpt
# the hold buffers' supply pins
global_connect
estimate_parasitics -global_routing

# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing.
log_step check_antennas
set antenna_nets [check_antennas -report_file $out/grt_antenna.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after global route"
}

log_step checks
check_placement -verbose
source flow/common/supply_check.tcl
report_backend_timing grt
log_step write
write_stage grt
