# Global placement, port buffers, electrical repair and the placed timing report at SS

source flow/common/load.tcl
load_stage pdn

source $kit_dir/setRC.tcl
# Clock nets go on M5 and up, where the wire has 19 ohm/um, not the platform's 51.
set_wire_rc -clock -layer M5
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock M4-$route_top_layer

set_dont_use $place_dont_use
if {[llength $place_dont_touch]} {
  set_dont_touch [get_cells $place_dont_touch]
}
buffer_ports

set placement_args [list -timing_driven -density $place_density -pad_left 1 -pad_right 1]
if {$place_routability_driven} {
  lappend placement_args -routability_driven
}
log_step global_placement
global_placement {*}$placement_args

# Chains are stitched by location on the placed registers, so that the level's views carry
# the scan arcs that the top's shift timing needs.
log_step scan_stitch
source flow/common/scan_stitch.tcl
log_step repair_design
estimate_parasitics -placement
# A level may keep slew margin for what the detailed route adds (design_slew_margin, in %).
set repair_design_args {}
if {[info exists design_slew_margin]} {
  lappend repair_design_args -slew_margin $design_slew_margin
}
repair_design {*}$repair_design_args
log_step repair_timing
repair_timing -setup -skip_last_gasp -repair_tns $place_repair_tns

# A level may rebuild the fanout trees of its setup-critical paths as repeater chains
# (flow/common/eco_trees.tcl) before legalisation, with its own margin.
if {[info exists place_rebuild_trees] && $place_rebuild_trees} {
  log_step rebuild_trees
  source flow/common/eco_trees.tcl
  set eco_tree_margin $place_tree_margin
  foreach {name setting} {eco_tree_min_leaves place_tree_min_leaves eco_tree_min_span place_tree_min_span} {
    if {[info exists $setting]} {
      set $name [set $setting]
    }
  }
  # Trees that drive a block's input pin over place_tree_pin_slew ps are rebuilt too, so that
  # the broadcast nets reach the blocks with sharp edges, which their timing views assume.
  set slew_pins {}
  if {[info exists place_tree_pin_slew]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [get_pins -filter "direction == input" [$inst getName]/*] {
        if {![regexp {/(clk|scan_clk)$} [get_full_name $pin]] &&
            [get_property $pin slew_max] > $place_tree_pin_slew} {
          lappend slew_pins $pin
        }
      }
    }
    puts "trees: [llength $slew_pins] block input pins over $place_tree_pin_slew ps"
  }
  rebuild_trees $slew_pins
}

# new buffers need their supplies
global_connect
log_step detailed_placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

log_step checks
source flow/common/stage_checks.tcl
source flow/common/timing_report.tcl
log_step write
write_stage place
