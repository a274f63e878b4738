# Further detailed-route passes on the router markers that the post-route ECO left

source flow/common/backend_load.tcl
read_corner_libs
read_db $out/eco.odb
set_dont_use $place_dont_use
set_backend_rc
set ::clock_tree_built 1

# The route and ECO stages cap the router at eight passes (route_drt_options), which takes the
# top's 30,000 first-pass violations to a few dozen in about two and a half hours. On run T14f
# the ECO's passes went 10,790, 928, 615, 138, 47, 30 and 27, each pass fixing fewer, in the
# same spine squares where the route stage had stopped. The router's later passes widen their
# windows and raise the cost of markers, so this stage gives it eco_route_passes more, starting
# from the ECO's database; its first pass only checks the routed nets again.
if {![info exists eco_route_passes]} {
  set eco_route_passes 16
}
set before [llength [regexp -all -inline {violation type} [exec cat $out/eco_drc.rpt]]]
set markers $before
puts "router markers from the ECO: $before"
if {$before > 0} {
  log_step detailed_route
  detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1 -droute_end_iter $eco_route_passes \
    -drc_report_iter_step 1
  set markers [llength [regexp -all -inline {violation type} [exec cat $out/eco_route_drc.rpt]]]
  puts "router markers after $eco_route_passes more passes: $markers"
  set antenna_nets [check_antennas -report_file $out/eco_route_antenna.rpt]
  if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules after the further passes"
  }
  global_connect
}

log_step write
write_stage eco_route
# The database gets its own extraction, which replaces the ECO's SPEF for every later step.
log_step extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $backend_corners {
  read_spef -corner $corner $out/route.spef
}
read_backend_constraints
set_propagated_clock [all_clocks]
report_backend_timing eco_route
if {$markers > 0} {
  error "$markers router markers remain, see $out/eco_route_drc.rpt"
}
