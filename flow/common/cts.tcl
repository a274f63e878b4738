# Test nets, clock tree and repair after the tree

source flow/common/backend_load.tcl
read_corner_libs
read_db $out/place.odb
set_dont_use $place_dont_use
source flow/common/block_abstracts.tcl
add_routed_obstructions
add_pin_edge_strips
set test_port_buffer BUFx4_ASAP7_75t_L
set tie_cells {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H}

global_connect

read_backend_constraints
set_backend_rc
estimate_parasitics -placement

# Test control nets
# buffer_ports skips inputs under case analysis, and repair_design leaves their nets alone, so
# scan_en (over 4,000 SE pins) and test_mode (every clock gate's SE) reached placement with no
# port buffer and no tree. Each gets a port buffer here, and repair_design builds its tree with
# the case analysis lifted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  # Loads that placement keeps untouched (the clock muxes) are released for the insertion only.
  set kept [lmap load $loads {expr {[[$load getInst] isDoNotTouch] ? [$load getInst] : [continue]}}]
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  lassign [$bterm getFirstPinLocation] placed x y
  insert_buffer -buffer_cell $test_port_buffer -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 1.0}]] -buffer_name ${port}_port_buffer
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}
unset_case_analysis [get_ports test_mode]

# One tie cell can drive loads across the block, so each load gets a tie cell beside it.
dict for {cell port} $tie_cells {
  set tie [lindex [get_lib_cells -quiet */$cell] 0]
  if {$tie ne ""} {
    repair_tie_fanout -separation 1.0 [get_name [get_property $tie library]]/$cell/$port
  }
}

log_step repair_design
set repair_design_args {}
if {[info exists design_slew_margin]} {
  lappend repair_design_args -slew_margin $design_slew_margin
}
keeping_sizes [list repair_design {*}$repair_design_args]
set_case_analysis 0 [get_ports test_mode]

# clock tree
# BUFx12 throughout, with clock wires on M5, keeps insertion near 300 ps at this size.
set cts_buffer BUFx12f_ASAP7_75t_L
log_step clock_tree_synthesis
if {[llength $design_blocks] > 0} {
  source flow/common/block_latency.tcl
  set tree_nets [split_clock_roots BUFx16f_ASAP7_75t_L u_clock_ctrl.u_root_mux.u_mux \
    [lmap group {0 1 2 3} {expr {"u_clock_ctrl.u_group_mux$group.u_mux"}}]]
  keeping_sizes {clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer -sink_clustering_enable \
    -repair_clock_nets -no_insertion_delay -clk_nets $tree_nets}
  connect_root_clones
} else {
  keeping_sizes {clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer -sink_clustering_enable -repair_clock_nets}
}
set_propagated_clock [all_clocks]

# Register leaves and hardened blocks
# Early leaves of the top's registers, then the blocks' clock pins, get buffers until they
# meet the late registers (runs/top_clock_tree.rst).
if {[llength $design_blocks] > 0} {
  estimate_parasitics -placement
  log_step register_leaves
  balance_register_leaves BUFx4f_ASAP7_75t_L
  log_step block_latency
  balance_block_latency BUFx4f_ASAP7_75t_L
}

# Test nets
# A level that sets test_scan_enable_levels gets the scan enable tree that repair_design built
# above taken out and built again by location, and repeaters on the long hops of its stagger
# chain where it has one (test_delay_line_cells; flow/common/test_nets.tcl). The stagger
# chain's gates take scan_en too, and
# insert_buffer stops at an untouchable load.
if {[info exists test_scan_enable_levels]} {
  log_step test_nets
  source flow/common/test_nets.tcl
  remove_scan_enable_repeaters scan_en
  keeping_sizes {
    build_scan_enable_tree scan_en $test_scan_enable_levels
    lassign $test_scan_enable_hop limit cell
    repeat_long_loads [scan_enable_drivers scan_en] $limit $cell scan_en_hop
    if {[info exists test_delay_line_cells]} {
      lassign $test_delay_line_hop limit cell
      repeat_long_loads [instances_matching $test_delay_line_cells] $limit $cell stagger_hop
    }
  }
  lassign [scan_enable_tree scan_en] root repeaters loads depth
  puts "scan_en tree: [llength $repeaters] repeaters, [llength $loads] loads, deepest load $depth repeaters down"
}

# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_backend_constraints
estimate_parasitics -placement
report_backend_timing cts_before_repair

# repair
log_step repair_timing
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_hold_rounds $backend_hold_margin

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
