# Detailed route, then timing on extracted parasitics

source flow/common/backend_load.tcl
load_backend_stage grt

# the level's own detailed_route options, if any
if {![info exists route_drt_options]} {
  set route_drt_options {}
}

log_step detailed_route
detailed_route -output_drc $out/route_drc.rpt -verbose 1 {*}$route_drt_options

log_step check_antennas
set antenna_nets [check_antennas -report_file $out/route_antenna.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after detailed route"
}

# The router's count comes from its own report, one block of lines a marker.
set markers [llength [regexp -all -inline {violation type} [exec cat $out/route_drc.rpt]]]
puts "router markers: $markers"

global_connect
log_step write
write_stage route

# Extraction drops the router's patches, so it comes after the database is written.
log_step extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $backend_corners {
  read_spef -corner $corner $out/route.spef
}
report_backend_timing route
# Markers go on to the post-route ECO, whose detailed route takes them up. Its last round
# stops on any that remain.
if {$markers > 0} {
  puts "$markers router markers go on to the ECO, see $out/route_drc.rpt"
}
