# Clock tree and repair after the tree

source flow/common/backend_load.tcl
read_corner_libs
read_db $out/place.odb
set_dont_use $place_dont_use

global_connect

read_backend_constraints
set_backend_rc
estimate_parasitics -placement

# The place stage held scan_en at 0, so its net of over 4,000 pins went unbuffered. Free of
# its case analysis, it gets its buffer tree here.
log_step repair_design
repair_design

# clock tree
# BUFx12 throughout, with clock wires on M5, keeps insertion near 300 ps at this size.
set cts_buffer BUFx12f_ASAP7_75t_L
log_step clock_tree_synthesis
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_backend_constraints
estimate_parasitics -placement
report_backend_timing cts_before_repair

# repair
log_step repair_timing
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $backend_hold_margin

global_connect
log_step detailed_placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

log_step checks
source flow/common/supply_check.tcl
report_backend_timing cts
log_step write
write_stage cts
